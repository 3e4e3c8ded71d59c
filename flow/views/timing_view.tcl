# ============================================================================
# timing_view.tcl
# Liberty view of the routed partition at one corner
# ============================================================================

# Kit table warnings
suppress_message STA 1212

# Asynchronous hclk
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Layout, corner libraries and parasitics
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set cell_name    $::env(DESIGN_NAME)
set library_name ${cell_name}_$::env(CORNER_TAG)

write_timing_model -library_name $library_name -cell_name $cell_name $::env(LIBERTY_FILE)

# ----------------------------------------------------------------------------
# Forwarded divided clock
# ----------------------------------------------------------------------------

# clk_div4_out leaves through the divider register, which the model treats
# as a clock source, so it gets no arc. With clk_div4 removed the same path
# is data from a clk_core register, and this second model holds its
# clock-to-output arc for the merge into the view.
delete_generated_clock [get_clocks {clk_div4_out clk_div4}]
set_output_delay 0 -clock clk_core [get_ports clk_div4_out]

report_checks -to [get_ports clk_div4_out] -path_delay min_max -format full_clock_expanded

write_timing_model -library_name $library_name -cell_name $cell_name $::env(CLOCK_OUT_FILE)
