#!/usr/bin/env bash
# ============================================================================
# eco_bench.sh
# Patched testbench of an ECO on RTL or a netlist
# ============================================================================

set -u
check_name=eco_bench
source "$(dirname "$0")/sim_common.sh"

# Arguments: rtl FILE... (the level's RTL with the SRAM models), or netlist FILE
mode=${1:-}
shift || true
design_file=${ECO_DESIGN:-}
check_dir=${CHECK_DIR:-$project_dir/build/checks_sim/eco_bench}
bench_timeout=${ECO_BENCH_TIMEOUT:-900}
job_limit=${ECO_BENCH_JOBS:-4}

require_simulator
[ -n "$design_file" ] || fail "ECO_DESIGN is not set, run the check through make"
[ -f "$design_file" ] || fail "no design file $design_file"
case $mode in
    rtl|netlist) ;;
    *) fail "first argument must be rtl or netlist, not '$mode'" ;;
esac
[ $# -gt 0 ] || fail "no input files"

# The runs start in the project folder, so every path is made absolute
inputs=()
for file in "$@"; do
    [ -f "$file" ] || fail "input file $file is missing"
    inputs+=("$(readlink -f "$file")")
done
mkdir -p "$check_dir"
check_dir=$(readlink -f "$check_dir")
rm -f "$check_dir"/run*.log "$check_dir"/run*.status

# ----------------------------------------------------------------------------
# Bench of the ECO's design file
# ----------------------------------------------------------------------------

# One line each: the bench's defines, its files, the SRAM models, the RTL
# include folders, the runs
design_lines=$(cd "$project_dir" && python3 - "$design_file" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(bench.get("defines", [])))
print(" ".join(os.path.abspath(name) for name in bench["files"]))
print(" ".join(os.path.abspath(name) for name in design["files"] if "/models/" in name))
print(" ".join(os.path.abspath(name) for name in design.get("inc", [])))
print(";".join(bench["plusargs"]))
EOF
) || fail "unreadable design file $design_file"
{
    read -r bench_defines
    read -r bench_files
    read -r model_files
    read -r include_folders
    read -r design_runs
} <<< "$design_lines"
[ -n "$bench_files" ] || fail "no bench files in $design_file"
[ -n "$design_runs" ] || fail "no bench runs in $design_file"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

list=$check_dir/files.f
: > "$list"
for define in $bench_defines; do
    echo "${SIM_CHECK_DEFINE}$define" >> "$list"
done

untimed=
if [ "$mode" = rtl ]; then
    for folder in ${RTL_INCLUDE:-$include_folders}; do
        [ -d "$folder" ] || fail "include folder $folder is missing"
        echo "${SIM_CHECK_INCLUDE}$folder" >> "$list"
    done
    printf '%s\n' "${inputs[@]}" >> "$list"
    cells=$(ls "$kit_cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
    [ -n "$cells" ] || fail "no kit cell models in $kit_cell_dir"
    echo "$cells" >> "$list"
else
    [ ${#inputs[@]} -eq 1 ] || fail "one netlist at a time"
    [ -n "${SIM_CHECK_UNTIMED:-}" ] || fail "SIM_CHECK_UNTIMED is not set, run the check through make"
    untimed=$SIM_CHECK_UNTIMED
    for model in $model_files; do
        [ -f "$model" ] || fail "SRAM model $model is missing"
        echo "$model" >> "$list"
    done

    # The cell models of the scan shift check, with LVT and SLVT copies and
    # stubs of the physical cells
    if ! PYTHONPATH="$project_dir/checks/sim" python3 - "${inputs[0]}" "$DUT_TOP" "$check_dir" "$kit_cell_dir" \
        >> "$list" <<'EOF'
import sys
from pathlib import Path
import scan_shift

netlist, top, out_dir, cell_dir = sys.argv[1:]
instances, _aliases = scan_shift.read_netlist(netlist, top)
used_cells = {}
for cell, _name, pins in instances:
    used_cells[cell] = used_cells.get(cell, False) or bool(pins)
for path in scan_shift.write_cell_models(cell_dir, Path(out_dir), used_cells):
    print(path)
EOF
    then
        fail "no cell models for ${inputs[0]}"
    fi
    echo "${inputs[0]}" >> "$list"
fi

# The bench counts in nanoseconds, and the kit's models set a unit of their own
echo '`timescale 1ns/1ps' > "$check_dir/bench_timescale.sv"
echo "$check_dir/bench_timescale.sv" >> "$list"
for file in $bench_files; do
    [ -f "$file" ] || fail "bench file $file is missing"
    echo "$file" >> "$list"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run of the design file, unless BENCH_RUNS names some, such as
# "+test=ahb +seed=11;+test=fullscale +seed=12". The whole bench on a routed
# netlist of the four-channel level takes under a minute on four jobs of one
# thread each, so no run is left out.
IFS=';' read -r -a runs <<< "${BENCH_RUNS:-$design_runs}"

index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$job_limit" ]; do
        wait -n
    done
    (
        cd "$project_dir" || exit 1
        start=$(date +%s)
        # shellcheck disable=SC2086
        timeout "$bench_timeout" $SIM_CHECK $untimed $SIM_CHECK_TOP ddc_engine_tb -f "$list" $run \
            > "$check_dir/run$index.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$check_dir/run$index.status"
    ) &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    log=$check_dir/run$index.log
    status=1
    seconds=0
    [ -f "$check_dir/run$index.status" ] && read -r status seconds < "$check_dir/run$index.status"
    last=$(grep '^BENCH \(PASS\|FAIL\|ERROR\)' "$log" 2>/dev/null | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "PASS run $run, $seconds s"
        continue
    fi
    failed=$((failed + 1))
    if [ "$status" -eq 124 ]; then
        echo "FAIL run $run: no result within $bench_timeout s, see $log"
    elif [ -z "$last" ] || [ "$last" = "BENCH PASS" ]; then
        echo "FAIL run $run: simulator exit $status, see $log"
        grep -m 5 -i 'error' "$log"
    else
        echo "FAIL run $run, $seconds s: $last, see $log"
    fi

    # First error of each kind, numbers aside
    awk '/^BENCH ERROR/ {
        kind = $0
        sub(/^BENCH ERROR +[0-9]+ T=-?[0-9]+: /, "", kind)
        gsub(/-?[0-9]+/, "N", kind)
        if (!(kind in seen)) { seen[kind] = 1; print; if (++shown == 5) exit }
    }' "$log"
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "PASS $check_name"
