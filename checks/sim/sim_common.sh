# ============================================================================
# sim_common.sh
# Shared steps of the simulation check scripts
# ============================================================================

project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
kit_cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sim_timeout=${SIM_CHECK_TIMEOUT:-60}

fail() {
    echo "FAIL $check_name: $*"
    exit 1
}

# The simulator command comes from the make include of the tools, and the
# level's top module from make
require_simulator() {
    local name
    for name in SIM_CHECK SIM_CHECK_TOP SIM_CHECK_INCLUDE SIM_CHECK_DEFINE DUT_TOP; do
        [ -n "${!name:-}" ] || fail "$name is not set, run the check through make"
    done
}

# Include folders and the bench's top define, the RTL list as absolute
# paths, the kit cells behind the wrappers, the bench. Relative entries
# start at the project folder, as in rtl/files.f.
write_file_list() {
    local rtl_list=$1
    local bench=$2
    local list=$3
    local line
    local cells
    local folder

    [ -f "$rtl_list" ] || fail "no RTL file list $rtl_list"
    : > "$list"
    for folder in ${RTL_INCLUDE:-$project_dir/rtl}; do
        [ -d "$folder" ] || fail "include folder $folder is missing"
        echo "${SIM_CHECK_INCLUDE}$folder" >> "$list"
    done
    echo "${SIM_CHECK_DEFINE}DDC_TOP=$DUT_TOP" >> "$list"
    while read -r line; do
        line=${line%%#*}
        line=${line//[[:space:]]/}
        [ -n "$line" ] || continue
        case $line in
            /*) ;;
            *)  line=$project_dir/$line ;;
        esac
        [ -f "$line" ] || fail "RTL file $line is missing"
        echo "$line" >> "$list"
    done < "$rtl_list"

    cells=$(ls "$kit_cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
    [ -n "$cells" ] || fail "no kit cell models in $kit_cell_dir"
    echo "$cells" >> "$list"
    echo "$bench" >> "$list"
}

# Runs a bench, fails on a non-zero exit, a time-out or a missing last line
run_bench() {
    local top=$1
    local list=$2
    local log=$3
    local last_line=$4
    local status

    timeout "$sim_timeout" $SIM_CHECK $SIM_CHECK_TOP "$top" -f "$list" > "$log" 2>&1
    status=$?
    grep '^ERROR' "$log" | head -10
    [ $status -ne 124 ] || fail "no result within $sim_timeout s, see $log"
    [ $status -eq 0 ] || fail "simulator exit $status, see $log"
    grep -q "$last_line" "$log" || fail "bench did not finish, see $log"
}
