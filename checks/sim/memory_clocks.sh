#!/usr/bin/env bash
# ============================================================================
# memory_clocks.sh
# Gated memory clocks against the memory accesses
# ============================================================================

set -u
check_name=memory_clocks
source "$(dirname "$0")/sim_common.sh"

# Arguments: none, or --mutant to run the check on a copy with the capture
# banks' gate enable tied high, where it must fail
mode=${1:-}
case $mode in
    ""|--mutant) ;;
    *) fail "unknown option '$mode'" ;;
esac

check_dir=${CHECK_DIR:-$project_dir/build/checks_sim/memory_clocks}
rtl_list=${RTL_LIST:-}
design_file=${MEMORY_CLOCKS_DESIGN:-}
sim_timeout=${MEMORY_CLOCKS_TIMEOUT:-600}

require_simulator
[ -n "$rtl_list" ] || fail "RTL_LIST is not set, run the check through make"
[ -n "$design_file" ] || fail "MEMORY_CLOCKS_DESIGN is not set, run the check through make"
[ -f "$design_file" ] || fail "no design file $design_file"
mkdir -p "$check_dir"
check_dir=$(readlink -f "$check_dir")

# ----------------------------------------------------------------------------
# Bench of the design file
# ----------------------------------------------------------------------------

# One line each: the bench's defines, the names of its files, its workload run
design_lines=$(python3 - "$design_file" <<'EOF'
import json
import os
import sys

bench = json.load(open(sys.argv[1]))["bench"]
runs = [run for run in bench["plusargs"] if run.split()[0] == "+test=workload"]
print(" ".join(bench.get("defines", [])))
print(" ".join(os.path.basename(name) for name in bench["files"]))
print(runs[0] if runs else "")
EOF
) || fail "unreadable design file $design_file"
{
    read -r bench_defines
    read -r bench_names
    read -r workload_run
} <<< "$design_lines"
bench_run=${MEMORY_CLOCKS_RUN:-$workload_run}
[ -n "$bench_names" ] || fail "no bench files in $design_file"
[ -n "$bench_run" ] || fail "no workload run in $design_file"

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The capture banks' gate passes every edge, while the macros still act
# only where ce_in is high, so the bench itself still passes
if [ "$mode" = --mutant ]; then
    original=$(grep '/ddc_sram_256x32\.sv$' "$rtl_list" | head -1)
    [ -n "$original" ] && [ -f "$original" ] || fail "no ddc_sram_256x32.sv in $rtl_list"
    mkdir -p "$check_dir/mutant"
    sed "s/^\( *\.enable *\)(enable)/\1(1'b1)/" "$original" > "$check_dir/mutant/ddc_sram_256x32.sv"
    changed=$(diff "$original" "$check_dir/mutant/ddc_sram_256x32.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "mutant changed $changed lines of $original, not 1"
    grep -v '/ddc_sram_256x32\.sv$' "$rtl_list" > "$check_dir/mutant/rtl.f"
    echo "$check_dir/mutant/ddc_sram_256x32.sv" >> "$check_dir/mutant/rtl.f"
    rtl_list=$check_dir/mutant/rtl.f
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# The bench counts in nanoseconds, and the kit's models set a unit of their own
echo '`timescale 1ns/1ps' > "$check_dir/bench_timescale.sv"
list=$check_dir/files.f
write_file_list "$rtl_list" "$check_dir/bench_timescale.sv" "$list"
for define in $bench_defines; do
    echo "${SIM_CHECK_DEFINE}$define" >> "$list"
done
for name in $bench_names; do
    [ -f "$project_dir/tb/$name" ] || fail "bench file tb/$name is missing"
    echo "$project_dir/tb/$name" >> "$list"
done
echo "$project_dir/checks/sim/memory_clock_monitor.sv" >> "$list"
echo "$project_dir/checks/sim/memory_clocks_tb.sv" >> "$list"
echo "$SIM_CHECK_TOP memory_clocks_tb" >> "$list"
echo "$bench_run" >> "$list"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The bench reads its cases from tests/cases, relative to the run folder
log=$check_dir/memory_clocks.log
start=$(date +%s)
verdict=$(cd "$project_dir" && run_bench ddc_engine_tb "$list" "$log" "^memory_clocks: \(PASS\|FAIL\)")
status=$?
seconds=$(( $(date +%s) - start ))
echo "run $bench_run, $seconds s"

grep '^memory_clocks: ' "$log" | grep -v '^memory_clocks: \(PASS\|FAIL\)'
grep -m 1 '^BENCH \(PASS\|FAIL\)' "$log"
result=$(grep '^memory_clocks: \(PASS\|FAIL\)' "$log" | tail -1)
[ -n "$result" ] || { echo "$verdict"; fail "no result line, see $log"; }
echo "$result"

if [ "$mode" = --mutant ]; then
    check_name=memory_clocks_mutant
    [ $status -ne 0 ] || fail "the check passed on the mutant, see $log"
    grep -m 1 'memory clock edge with no access' "$log" \
        || fail "the mutant failed for another reason, see $log"
    echo "PASS $check_name"
    exit 0
fi

[ $status -eq 0 ] || { echo "$verdict"; exit 1; }
grep -q '^BENCH PASS' "$log" || fail "the bench did not pass, see $log"
echo "PASS $check_name"
