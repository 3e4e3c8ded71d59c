#!/usr/bin/env bash
# ============================================================================
# reset_align.sh
# Divider alignment and reset release check
# ============================================================================

set -u
check_name=reset_align
source "$(dirname "$0")/sim_common.sh"

check_dir=${CHECK_DIR:-$project_dir/build/checks_sim/reset}
rtl_list=${RTL_LIST:-$project_dir/rtl/files.f}
limit=8

require_simulator
mkdir -p "$check_dir"

write_file_list "$rtl_list" "$project_dir/checks/sim/reset_align_tb.sv" "$check_dir/files.f"
run_bench reset_align_tb "$check_dir/files.f" "$check_dir/reset_align.log" "^reset_align: .* no errors"

grep '^reset [0-9]' "$check_dir/reset_align.log"
figure=$(sed -n 's/^divider_align_cycles \([0-9]*\)$/\1/p' "$check_dir/reset_align.log")
[ -n "$figure" ] || fail "no divider_align_cycles in the log"
echo "divider_align_cycles $figure (limit $limit)"
[ "$figure" -le "$limit" ] || fail "dividers start $figure clk_core cycles after the release"

echo "PASS $check_name"
