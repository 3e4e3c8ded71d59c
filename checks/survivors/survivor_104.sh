#!/usr/bin/env bash
# ============================================================================
# survivor_104.sh
# FIR output register, read only with y_valid
# ============================================================================

set -u
check_name=survivor_104
source "$(dirname "$0")/common.sh"

require_tools sby yosys z3
rm -rf "$check_dir"
mkdir -p "$check_dir"

# ----------------------------------------------------------------------------
# Changed copies of ddc_fir and ddc_capture
# ----------------------------------------------------------------------------

# The mutant loads the output register of rail 0 (y_i) in every cycle. Its
# bad twin loads it in the cycle after the sum is complete instead, so y_i
# holds a partial sum while y_valid is high.
result_line="      if (accumulate_start) begin"
if [ $bad_twin -eq 0 ]; then
    result_load="accumulate_start || rail == 0"
else
    result_load="(rail == 0) ? y_valid : accumulate_start"
fi
write_copy "$rtl_dir/ddc_fir.sv" "$check_dir/rtl/ddc_fir.sv" "$result_line" "      if ($result_load) begin"

cp "$check_dir/rtl/ddc_fir.sv" "$check_dir/ddc_fir_mutant.sv"
rename_module "$check_dir/ddc_fir_mutant.sv" ddc_fir ddc_fir_mutant

# The readers are proved as written. Their bad twin is a capture whose sample
# register loads in every cycle, not only with y_valid.
capture_file=$rtl_dir/ddc_capture.sv
if [ $bad_twin -eq 1 ]; then
    capture_file=$check_dir/rtl/ddc_capture.sv
    write_copy "$rtl_dir/ddc_capture.sv" "$capture_file" "        if (y_valid) begin" "        if (1'b1) begin"
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

models="$rtl_dir/models/fakeregfile_64x64.sv $rtl_dir/models/fakeram7_256x32.sv $proof_dir/clock_gate_cell.sv"

# The FIR alone, its history macros as boxes
run_proof fir survivor_104_fir 1 4 ddc_sram_2p64x64 $models \
    "$rtl_dir/ddc_sram_2p64x64.sv" "$rtl_dir/ddc_fir.sv" "$check_dir/ddc_fir_mutant.sv" "$proof_dir/survivor_104_fir.sv"
fir_result=$?

# The channel with every unit but the trigger and the capture as a box
boxes="ddc_phase_acc ddc_cordic ddc_cic_integ ddc_cic_comb ddc_halfband ddc_fir ddc_sram_256x32"
units=""
for unit in ddc_sram_2p64x64 ddc_sram_256x32 ddc_clock_gate ddc_phase_acc ddc_cordic ddc_cic_integ \
            ddc_cic_comb ddc_halfband ddc_fir ddc_trigger ddc_channel; do
    units="$units $rtl_dir/$unit.sv"
done
run_proof readers survivor_104_readers 1 12 "$boxes" -I "$proof_dir" $models $units "$capture_file" \
    "$proof_dir/survivor_104_readers.sv"
readers_result=$?

join_results $fir_result $readers_result
report $?
