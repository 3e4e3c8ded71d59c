# ============================================================================
# soc_top.sdc
# SoC clocks and port budgets around the partition
# ============================================================================

set core_period 714
set hclk_period 4000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

# The partition forwards both clocks with their arrival matched to the port
# registers, and the converter and frame budgets count from these pins.
create_generated_clock -name adc_clk     -source [get_ports clk_core] -divide_by 1 [get_pins ENGINE/adc_clk]
create_generated_clock -name FRAME_CLOCK -source [get_ports clk_core] -divide_by 4 [get_pins ENGINE/clk_div4_out]

# hclk is not forwarded. The AHB budgets count from hclk_ports, hclk as it
# reaches the partition's registers, which the session gives the insertion
# of the view's clock tree arcs as source latency.
create_clock -name hclk_ports -period $hclk_period

set_propagated_clock [get_clocks {clk_core hclk adc_clk FRAME_CLOCK}]

set_clock_groups -asynchronous -group [get_clocks {hclk hclk_ports}] -group [get_clocks {clk_core adc_clk FRAME_CLOCK}]

set_clock_uncertainty -setup 21  [get_clocks {clk_core adc_clk}]
set_clock_uncertainty -setup 86  [get_clocks FRAME_CLOCK]
set_clock_uncertainty -setup 120 [get_clocks {hclk hclk_ports}]
set_clock_uncertainty -hold  8   [all_clocks]

# Crossings between clk_core and the frame clock take the larger margin
foreach {launch capture} {clk_core FRAME_CLOCK FRAME_CLOCK clk_core} {
    set_clock_uncertainty -setup 86 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  8  -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2  [get_ports {dac_i* dac_q* adc_clk}]
set_load 10 [get_ports {frame_data* frame_valid frame_first clk_div4_out}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# ----------------------------------------------------------------------------
# Converter interface, adc_clk
# ----------------------------------------------------------------------------

set adc_ports [get_ports {adc_i* adc_q*}]
set dac_ports [get_ports {dac_i* dac_q*}]

set_input_delay  -clock adc_clk -max 290 $adc_ports
set_input_delay  -clock adc_clk -min 0   $adc_ports
set_output_delay -clock adc_clk -max 290 $dac_ports
set_output_delay -clock adc_clk -min 0   $dac_ports

# ----------------------------------------------------------------------------
# Event frames, FRAME_CLOCK
# ----------------------------------------------------------------------------

set frame_inputs  [get_ports frame_ready]
set frame_outputs [get_ports {frame_data* frame_valid frame_first}]

set_input_delay  -clock FRAME_CLOCK -max 1300 $frame_inputs
set_input_delay  -clock FRAME_CLOCK -min 0    $frame_inputs
set_output_delay -clock FRAME_CLOCK -max 1300 $frame_outputs
set_output_delay -clock FRAME_CLOCK -min 0    $frame_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, hclk at the registers
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  -clock hclk_ports -max 2000 $ahb_inputs
set_input_delay  -clock hclk_ports -min 0    $ahb_inputs
set_output_delay -clock hclk_ports -max 2000 $ahb_outputs
set_output_delay -clock hclk_ports -min 0    $ahb_outputs
