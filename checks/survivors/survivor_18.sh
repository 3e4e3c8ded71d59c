#!/usr/bin/env bash
# ============================================================================
# survivor_18.sh
# clk_div2 gate differing only while the channel stops
# ============================================================================

set -u
check_name=survivor_18
source "$(dirname "$0")/common.sh"

require_tools sby yosys z3
rm -rf "$check_dir"
mkdir -p "$check_dir"

# ----------------------------------------------------------------------------
# Changed copy of ddc_channel
# ----------------------------------------------------------------------------

# The mutant inverts the drain compare of the clk_div2 gate: shut for the 24
# cycles after the effective enable falls, then open while the channel is
# stopped. The bad twin also drops the effective enable from the gate, which
# then shuts while the channel runs.
gate_line="    assign gate_div2_open = effective_enable | (idle_div2 < DRAIN_DIV2) | apply_window;"
if [ $bad_twin -eq 0 ]; then
    gate_terms="effective_enable | !(idle_div2 < DRAIN_DIV2) | apply_window"
else
    gate_terms="!(idle_div2 < DRAIN_DIV2) | apply_window"
fi
write_copy "$rtl_dir/ddc_channel.sv" "$check_dir/rtl/ddc_channel.sv" "$gate_line" \
    "    assign gate_div2_open = $gate_terms;"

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

run_proof div2_gate survivor_18 1 30 "$boxes" -I "$proof_dir" \
    "$rtl_dir/models/fakeregfile_64x64.sv" "$rtl_dir/models/fakeram7_256x32.sv" "$proof_dir/clock_gate_cell.sv" \
    $units "$check_dir/ddc_channel_mutant.sv" "$proof_dir/survivor_18.sv"
report $?
