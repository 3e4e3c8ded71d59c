# ============================================================================
# ddc_engine.common.sdc
# Margins, derates and port budgets shared by both modes
# ============================================================================

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 21  [get_clocks {clk_core adc_clk}]
set_clock_uncertainty -setup 43  [get_clocks clk_div2]
set_clock_uncertainty -setup 86  [get_clocks {clk_div4 clk_div4_out}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [all_clocks]

# Crossings between clk_core and the divided clocks take the larger margin
foreach {launch capture margin} {
    clk_core clk_div2 43
    clk_div2 clk_core 43
    clk_core clk_div4 86
    clk_div4 clk_core 86
    clk_div2 clk_div4 86
    clk_div4 clk_div2 86
} {
    set_clock_uncertainty -setup $margin -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  8       -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2  [get_ports {dac_i* dac_q* adc_clk}]
set_load 10 [get_ports {frame_data* frame_valid frame_first clk_div4_out}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_load 10 [get_ports scan_out*]

# Chains 0 to 15 shift on clk_core-derived flops, 16 and 17 on hclk flops
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_core_in  "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in  [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_hclk_in  [get_ports {scan_in[16] scan_in[17]}]
set scan_hclk_out [get_ports {scan_out[16] scan_out[17]}]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set div4_outside [at_mean_arrival clk_div4]
set hclk_outside [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Converter interface, clk_core, west edge
# ----------------------------------------------------------------------------

set adc_ports [get_ports {adc_i* adc_q*}]
set dac_ports [get_ports {dac_i* dac_q*}]

set_input_delay  {*}$core_outside -max 290 $adc_ports
set_input_delay  {*}$core_outside -min 0   $adc_ports
set_output_delay {*}$core_outside -max 290 $dac_ports
set_output_delay {*}$core_outside -min 0   $dac_ports

# ----------------------------------------------------------------------------
# Event frames, clk_div4, east edge
# ----------------------------------------------------------------------------

set frame_inputs  [get_ports frame_ready]
set frame_outputs [get_ports {frame_data* frame_valid frame_first}]

set_input_delay  {*}$div4_outside -max 1300 $frame_inputs
set_input_delay  {*}$div4_outside -min 0    $frame_inputs
set_output_delay {*}$div4_outside -max 1300 $frame_outputs
set_output_delay {*}$div4_outside -min 0    $frame_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave, hclk, east edge
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n hresetn}]

# Both resets assert asynchronously and are released through synchronizers.
# hresetn also feeds the AHB transfer accept, write commit, response and
# read data registers directly. A bound on the wire and buffer delay into
# registers serves both uses. The paths that force outputs inactive during
# reset stay untimed.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to [all_registers]

# Hold is not timed from either pin. An assertion is asynchronous, and in
# scan mode the tester holds rst_core_n steady. The bus releases hresetn on
# an hclk edge while it drives IDLE transfers, so a release that reaches the
# direct uses one edge early loads the same state. make
# check-hresetn-release proves it with each of the four uses early or not on
# its own; the registers of one use are taken to see the pin alike.
set_false_path -hold -from $reset_ports -to [all_registers]

# ----------------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------------

set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]

# hclk is asynchronous to the core clocks and every crossing passes a
# synchronizer or held data qualified by one, so the path is bounded by
# delay, below two clk_core periods of synchronizer settling.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_clocks
# The same bound on the crossings back into hclk.
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to $core_clocks
# Likewise back into hclk.
set_false_path -hold -from $core_clocks -to [get_clocks hclk]
