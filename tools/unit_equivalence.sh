#!/usr/bin/env bash
# ============================================================================
# unit_equivalence.sh
# One unit against a changed copy of it
# ============================================================================

set -u

if [ $# -ne 9 ]; then
    echo "usage: unit_equivalence.sh FOLDER TOP PARAMETER CLOCK PERIOD_PS RESET HELD GOLDEN_LIST CANDIDATE_LIST"
    exit 2
fi

top=$2
parameter=$3
clock=$4
period=$5
reset=$6
held=$7
threads=4
budget=300

synthesis_tool=${SYNTHESIS_TOOL:-gatesyn}
equivalence_tool=${EQUIVALENCE_TOOL:-eqcheck}

for tool in "$synthesis_tool" "$equivalence_tool"; do
    command -v "$tool" > /dev/null || { echo "$tool is not installed"; exit 2; }
done
[ -n "${UNIT_LIB_FILES:-}" ] || { echo "UNIT_LIB_FILES is not set, run the check through make"; exit 2; }

# The checker refuses a path through a symbolic link, and inputs in its
# working folder, so the folder is resolved and the inputs go one below.
folder=$(realpath -m "$1")
golden_files=$(realpath -e $(cat "$8")) || { echo "a golden RTL file is missing"; exit 2; }
candidate_files=$(realpath -e $(cat "$9")) || { echo "a candidate RTL file is missing"; exit 2; }
rm -rf "$folder"
mkdir -p "$folder/inputs"
cd "$folder" || exit 2

# Patterns stay unexpanded on their way to the tools
set -f
library_flags=""
library_list=""
for lib in $UNIT_LIB_FILES; do
    library_flags="$library_flags --lib $lib"
    library_list="$library_list${library_list:+, }'$lib'"
done
dont_use_flags=""
for pattern in ${UNIT_DONT_USE:-} 'DFFHQx4*' 'DFFLQ*' 'SDF*' 'ICG*'; do
    dont_use_flags="$dont_use_flags --dont-use $pattern"
done
constants=""
for port in ${held//,/ }; do
    constants="$constants${constants:+, }$port: 0"
done

# ----------------------------------------------------------------------------
# Netlist of the candidate and both references
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, as in the flow's synthesis
"$synthesis_tool" --top "$top" -G "$parameter" $library_flags $dont_use_flags \
    --period "$period" --same-polarity --registers keep --threads "$threads" \
    --stages inputs/stages -o inputs/candidate.v $candidate_files > synthesis.log 2>&1 \
    || { echo "synthesis failed, see $folder/synthesis.log"; exit 2; }

for side in golden candidate; do
    if [ $side = golden ]; then files=$golden_files; else files=$candidate_files; fi
    "$synthesis_tool" ref --top "$top" -G "$parameter" $library_flags \
        --findings inputs/$side.ref.findings -o inputs/$side.ref.v $files >> reference.log 2>&1 \
        || { echo "reference of the $side failed, see $folder/reference.log"; exit 2; }
done
set +f

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# Both designs run from the same reset, four ticks long, with the test
# inputs held. A netlist that is equal to both references from reset makes
# the two RTL copies equal from reset.
worst=0
for side in golden candidate; do
    cat > link.$side.yaml <<EOF
input_paths:
  - ['inputs/$side.ref.v', 'inputs/$side.ref.v.boxes']
  - ['inputs/candidate.v', 'inputs/$side.ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: reset
reset: {$reset: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {$constants}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'link.$side.json'
log_file: 'link.$side.log'
trace_vcd: 'link.$side.vcd'
EOF
    start=$(date +%s)
    timeout $((budget + 60)) "$equivalence_tool" --config link.$side.yaml > link.$side.out 2>&1
    status=$?
    verdict=$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9])\).*/\1/p' link.$side.out)
    printf 'link %-10s %4s s  %s\n' "$side" "$(( $(date +%s) - start ))" "${verdict:-no verdict, exit $status}"
    if [ $status -ne 0 ]; then
        grep -E 'Found difference|diagnosis' link.$side.out | head -4
    fi
    case $status in
        0) ;;
        1) [ $worst -eq 2 ] || worst=1 ;;
        *) worst=2 ;;
    esac
done

exit $worst
