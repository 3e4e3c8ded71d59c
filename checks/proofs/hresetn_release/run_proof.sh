#!/usr/bin/env bash
# ============================================================================
# run_proof.sh
# One task of the hresetn release proof
# ============================================================================

set -u
task=${1:?task: prove, partial, pdr, reach or bad}
expect=${2:?expected status: PASS or FAIL}
check_name=hresetn_release_$task

proof_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(cd "$proof_dir/../../.." && pwd)
build_dir=${PROOF_BUILD:-$project_dir/build/proofs}/hresetn_release
proof_timeout=${PROOF_TIMEOUT:-300}
channels=${PROOF_CHANNELS:-}

fail() {
    echo "FAIL $check_name: $*"
    exit 1
}

command -v sby > /dev/null || fail "sby is not installed"
command -v yosys > /dev/null || fail "yosys is not installed"
[ -n "$channels" ] || fail "PROOF_CHANNELS is not set, run the proof through make"

# Sources in the task's folder
work_dir=$build_dir/$task
source_dir=$work_dir/src
rm -rf "$work_dir"
mkdir -p "$source_dir"

split_option=
[ "$task" != partial ] || split_option=--per-use
python3 "$proof_dir/split_reset_uses.py" $split_option \
    --source "$project_dir/rtl/ddc_regs.sv" \
    --output "$source_dir/ddc_regs_split.sv" || fail "no split copy of ddc_regs"

for file in ddc_sync.sv ddc_reset_sync.sv ddc_clock_gate.sv ddc_bypass_mux.sv; do
    cp "$project_dir/rtl/$file" "$source_dir/" || fail "rtl/$file is missing"
done
cp "$proof_dir"/cell_icg.sv "$proof_dir"/cell_ao22.sv "$proof_dir"/regs_copy.sv \
   "$proof_dir"/release_env.sv "$proof_dir"/hresetn_release.sby "$source_dir/" || fail "proof files are missing"

# Time-out of the solver and channel count of the register block from the
# caller. The job names the count once for each read of the copies and once
# for the bus around them.
job=$source_dir/hresetn_release.sby
grep -q '^timeout 300$' "$job" || fail "no timeout option in hresetn_release.sby"
sed -i "s/^timeout 300\$/timeout $proof_timeout/" "$job"
[ "$(grep -c -- '-G CHANNELS=3 ' "$job")" -eq 4 ] && [ "$(grep -c '^chparam -set CHANNELS 3 release_env$' "$job")" -eq 1 ] \
    || fail "hresetn_release.sby does not name the channel count where expected"
sed -i -e "s/-G CHANNELS=3 /-G CHANNELS=$channels /" \
    -e "s/^chparam -set CHANNELS 3 release_env\$/chparam -set CHANNELS $channels release_env/" "$job"

printf '%s\n' ddc_regs_split.sv ddc_sync.sv ddc_reset_sync.sv ddc_clock_gate.sv \
    ddc_bypass_mux.sv cell_icg.sv cell_ao22.sv regs_copy.sv > "$source_dir/sources.f"

# Proof
log=$work_dir/sby.log
start=$(date +%s)
(cd "$source_dir" && timeout $((proof_timeout + 60)) sby -f -j 1 -d "$work_dir/run" hresetn_release.sby "$task") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E 'summary: (engine|successful|counterexample|cover|  (failed|reached))' "$log" | sed 's/^.*summary: */  /'
[ $status -ne 124 ] || fail "the solver did not stop within $((proof_timeout + 60)) s, see $log"
[ -f "$work_dir/run/status" ] || fail "no status from the solver (exit $status), see $log"
result=$(cut -d' ' -f1 "$work_dir/run/status")
echo "$task: $result in $seconds s at CHANNELS = $channels"

[ "$result" = "$expect" ] || fail "$result where $expect was expected, see $log"

# Trace
case $task in
    bad)   trace=$work_dir/run/engine_0/trace.vcd; require=--require-transfer ;;
    reach) trace=$work_dir/run/engine_0/trace0.vcd; require= ;;
    *)     trace= ;;
esac
if [ -n "$trace" ]; then
    python3 "$proof_dir/trace_summary.py" --vcd "$trace" $require || fail "trace does not show the expected run"
fi

echo "PASS $check_name"
