# ============================================================================
# ddc_engine.shift.sdc
# Scan shift mode, 100 MHz on clk_core and hclk
# ============================================================================

set core_period      10000
set hclk_period      10000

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

# With scan_mode high the bypass mux passes clk_core itself, so clk_div2
# follows clk_core one to one.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 1 $mux_div2
# Likewise for clk_div4, which then shifts on clk_core.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 1 $mux_div4

create_generated_clock -name adc_clk      -source [get_ports clk_core] -divide_by 1 [get_ports adc_clk]
create_generated_clock -name clk_div4_out -source $mux_div4 -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_out]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode holds scan_mode high, so the muxes bypass the dividers and the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ddc_engine.common.sdc]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 2000 $scan_core_in
set_input_delay  {*}$core_outside -min 0    $scan_core_in
set_output_delay {*}$core_outside -max 2000 $scan_core_out
set_output_delay {*}$core_outside -min 0    $scan_core_out

set_input_delay  {*}$hclk_outside -max 2000 $scan_hclk_in
set_input_delay  {*}$hclk_outside -min 0    $scan_hclk_in
set_output_delay {*}$hclk_outside -max 2000 $scan_hclk_out
set_output_delay {*}$hclk_outside -min 0    $scan_hclk_out
