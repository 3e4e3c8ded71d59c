#!/usr/bin/env bash
# ============================================================================
# survivor_93.sh
# Reset value of the clk_core idle count
# ============================================================================

set -u
check_name=${check_name:-survivor_93}
source "$(dirname "$0")/common.sh"

require_tools sby yosys z3
rm -rf "$check_dir"
mkdir -p "$check_dir"

# ----------------------------------------------------------------------------
# Changed copy of ddc_channel
# ----------------------------------------------------------------------------

# Bit 2 of IDLE_LAST inverted in the reset arm gives 27. The bad twin resets
# the count to 19, below the drain length, so the gate opens after a reset.
reset_line="            idle_core <= IDLE_LAST;"
if [ $bad_twin -eq 0 ]; then
    reset_value="5'd27"
else
    reset_value="5'd19"
fi
write_copy "$rtl_dir/ddc_channel.sv" "$check_dir/rtl/ddc_channel.sv" "$reset_line" \
    "            idle_core <= $reset_value;"

cp "$check_dir/rtl/ddc_channel.sv" "$check_dir/ddc_channel_mutant.sv"
rename_module "$check_dir/ddc_channel_mutant.sv" ddc_channel ddc_channel_mutant

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Every unit below the channel is a box, and the clock gates pass their clock
boxes="ddc_phase_acc ddc_cordic ddc_cic_integ ddc_cic_comb ddc_halfband ddc_fir ddc_trigger ddc_capture"
units=""
for unit in ddc_sram_2p64x64 ddc_sram_256x32 ddc_clock_gate ddc_phase_acc ddc_cordic ddc_cic_integ \
            ddc_cic_comb ddc_halfband ddc_fir ddc_trigger ddc_capture ddc_channel; do
    units="$units $rtl_dir/$unit.sv"
done

run_proof idle_count survivor_93 1 8 "$boxes" -I "$proof_dir" \
    "$rtl_dir/models/fakeregfile_64x64.sv" "$rtl_dir/models/fakeram7_256x32.sv" "$proof_dir/clock_gate_cell.sv" \
    $units "$check_dir/ddc_channel_mutant.sv" "$proof_dir/survivor_93.sv"
report $?
