# ============================================================================
# ddc_engine.func.sdc
# Functional mode, clk_core at 1.4 GHz
# ============================================================================

set core_period      714
set hclk_period      4000

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

set mux_div2 [get_pins -of_objects [get_cells u_clkgen.u_mux_div2.u_cell] -filter "direction == output"]
set mux_div4 [get_pins -of_objects [get_cells u_clkgen.u_mux_div4.u_cell] -filter "direction == output"]

# Divided clock at the bypass mux output, not on the divider flop, because a
# generated clock on a register output stops the tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 $mux_div2
# Divided clock at the bypass mux output, for the same reason as clk_div2.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 $mux_div4

create_generated_clock -name adc_clk      -source [get_ports clk_core] -divide_by 1 [get_ports adc_clk]
create_generated_clock -name clk_div4_out -source $mux_div4 -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_out]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan_mode low, so the bypass muxes pass the divider
# outputs and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low, so every scan flop takes D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ddc_engine.common.sdc]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The SoC ties scan_in low and leaves scan_out open in this mode, so the
# chains' ends keep nearly the whole cycle: a chain of a divided clock ends
# at a port timed against clk_core, across the divided tree's later arrival.
set_input_delay  {*}$core_outside -max 50 $scan_core_in
set_input_delay  {*}$core_outside -min 0  $scan_core_in
set_output_delay {*}$core_outside -max 50 $scan_core_out
set_output_delay {*}$core_outside -min 0  $scan_core_out

set_input_delay  {*}$hclk_outside -max 50 $scan_hclk_in
set_input_delay  {*}$hclk_outside -min 0  $scan_hclk_in
set_output_delay {*}$hclk_outside -max 50 $scan_hclk_out
set_output_delay {*}$hclk_outside -min 0  $scan_hclk_out
