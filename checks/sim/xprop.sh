#!/usr/bin/env bash
# ============================================================================
# xprop.sh
# Four-state reset check of the control outputs
# ============================================================================

set -u
check_name=xprop
source "$(dirname "$0")/sim_common.sh"

check_dir=${CHECK_DIR:-$project_dir/build/checks_sim/xprop}
rtl_list=${RTL_LIST:-$project_dir/rtl/files.f}

require_simulator
mkdir -p "$check_dir"

write_file_list "$rtl_list" "$project_dir/checks/sim/xprop_tb.sv" "$check_dir/files.f"
verdict=$(run_bench xprop_tb "$check_dir/files.f" "$check_dir/xprop.log" "^xprop: .* no errors")
status=$?

# Table of checked outputs, also on a failure
sed -n '/^output /,/^clk_core cycles/p' "$check_dir/xprop.log"
[ $status -eq 0 ] || { echo "$verdict"; exit 1; }

echo "PASS $check_name"
