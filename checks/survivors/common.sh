# ============================================================================
# common.sh
# Shared steps of the surviving mutant proofs
# ============================================================================

project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir=$project_dir/rtl
proof_dir=$project_dir/checks/survivors
survivor_build=${SURVIVOR_BUILD:-$project_dir/build/survivors}
proof_timeout=${SURVIVOR_TIMEOUT:-300}

# Exit codes of every survivor script
PROVED=0
DISPROVED=1
UNDECIDED=2

bad_twin=0
case "${1:-}" in
    "")    ;;
    --bad) bad_twin=1 ;;
    *)     echo "usage: $(basename "$0") [--bad]"; exit $UNDECIDED ;;
esac

if [ $bad_twin -eq 1 ]; then
    check_dir=$survivor_build/$check_name.bad
else
    check_dir=$survivor_build/$check_name
fi

give_up() {
    echo "FAIL $check_name: $*"
    exit $UNDECIDED
}

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || give_up "$tool is not installed"
    done
}

# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

# Replaces the one line of the file that reads exactly as the anchor. Any
# other count of such lines stops the check, so a moved or edited source
# cannot leave a copy unchanged.
edit_line() {
    local file=$1
    local count

    count=$(ANCHOR="$2" awk '$0 == ENVIRON["ANCHOR"] { n++ } END { print n + 0 }' "$file")
    [ "$count" -eq 1 ] || give_up "the line '$2' occurs $count times in $file, not once"
    ANCHOR="$2" REPLACEMENT="$3" awk '$0 == ENVIRON["ANCHOR"] { print ENVIRON["REPLACEMENT"]; next } { print }' \
        "$file" > "$file.edit" || give_up "cannot edit $file"
    mv "$file.edit" "$file"
}

# Copies one RTL file and changes one line of the copy
write_copy() {
    local source=$1
    local copy=$2

    [ -f "$source" ] || give_up "no RTL file $source"
    mkdir -p "$(dirname "$copy")"
    cp "$source" "$copy"
    edit_line "$copy" "$3" "$4"
}

# A copy read beside the original needs a module name of its own
rename_module() {
    edit_line "$1" "module $2 (" "module $3 ("
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Writes and runs one SymbiYosys job. Arguments: job name, top module,
# induction depth, search depth, boxed modules, then the sources. The proof
# task must pass by induction. Its cover task, which shows that the copies do
# differ inside and that the assumptions leave that case open, must reach
# every cover statement within the search depth. A bad twin runs the proof
# and a search for a counterexample within that depth, and counts as caught
# only if the search finds one.
run_proof() {
    local name=$1
    local top=$2
    local depth=$3
    local search_depth=$4
    local boxes=$5
    shift 5
    local job=$check_dir/$name
    local search=cover
    local box_flags=""
    local module
    local start
    local status
    local task
    local proved=0
    local caught=0
    local undecided=0

    [ $bad_twin -eq 0 ] || search=bmc

    # A box keeps the port widths of its module's default parameters, so
    # Yosys warns where the wider half-band filter of TAPS = 15 meets its
    # box. Only other boxes read those ports.
    for module in $boxes; do
        box_flags="$box_flags --blackboxed-module $module"
    done

    cat > "$job.sby" <<EOF
[tasks]
prove
$search

[options]
prove: mode prove
prove: depth $depth
$search: mode $search
$search: depth $search_depth
timeout $proof_timeout

[engines]
smtbmc z3

[script]
read_slang --threads 1 --top $top$box_flags $*
prep -top $top
cutpoint -blackbox
EOF

    for task in prove $search; do
        rm -rf "${job}_$task"
        start=$(date +%s)
        (cd "$check_dir" && timeout $((proof_timeout + 60)) sby -f -j 1 "$job.sby" "$task" > "${job}_$task.log" 2>&1)
        status=$?
        printf '%s %-5s %4s s  %s\n' "$name" "$task" "$(( $(date +%s) - start ))" \
            "$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "${job}_$task.log" | tail -1)"
        grep -E 'failed assertion|unreached cover' "${job}_$task.log" | \
            sed -E -e 's/^.*summary: */    /' -e 's#at [^ ]*/([^/ ]+:[0-9])#at \1#' | sort -u | head -4
        case $task:$status in
            prove:0) proved=1 ;;
            cover:0) ;;
            bmc:2)   if grep -q 'counterexample trace' "${job}_$task.log"; then caught=1; else undecided=1; fi ;;
            prove:*) [ $bad_twin -eq 1 ] || undecided=1 ;;
            *)       undecided=1 ;;
        esac
    done

    if [ $bad_twin -eq 0 ]; then
        if [ $undecided -eq 0 ] && [ $proved -eq 1 ]; then
            return $PROVED
        fi
        return $UNDECIDED
    fi
    if [ $proved -eq 1 ]; then
        return $PROVED
    elif [ $caught -eq 1 ]; then
        return $DISPROVED
    fi
    return $UNDECIDED
}

# Joins the results of several proofs. A check passes only if all of them
# passed. A bad twin counts as caught only if each of its proofs found a
# counterexample, so a proof that stays blind to its bad twin is not hidden
# behind another one that fails.
join_results() {
    local result
    local any_proved=0
    local any_disproved=0
    local any_undecided=0

    for result in "$@"; do
        case $result in
            0) any_proved=1 ;;
            1) any_disproved=1 ;;
            *) any_undecided=1 ;;
        esac
    done
    if [ $any_undecided -eq 1 ]; then
        return $UNDECIDED
    elif [ $bad_twin -eq 1 ] && [ $any_proved -eq 1 ]; then
        return $PROVED
    elif [ $any_disproved -eq 1 ]; then
        return $DISPROVED
    fi
    return $PROVED
}

report() {
    local result=$1
    local what=proof
    [ $bad_twin -eq 0 ] || what="bad twin"
    case $result in
        0) echo "$check_name $what: proved" ;;
        1) echo "$check_name $what: counterexample" ;;
        *) echo "$check_name $what: no answer" ;;
    esac
    exit "$result"
}
