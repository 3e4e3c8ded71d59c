# ============================================================================
# frame_multicycle.sdc
# Frame port multicycle paths of the SoC
# ============================================================================

# The frame ports' arcs are related to clk_core, the partition's only clock
# pin, while their registers launch and capture on clk_div4. Every rising
# edge of clk_div4 falls on a rising edge of clk_core, so the paths get four
# clk_core cycles for setup and hold moves back by three.
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] \
    -to [get_clocks FRAME_CLOCK] -through [get_pins ENGINE/frame_*]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] \
    -to [get_clocks FRAME_CLOCK] -through [get_pins ENGINE/frame_*]
set_multicycle_path -setup -end 4 -from [get_clocks FRAME_CLOCK] \
    -to [get_clocks clk_core] -through [get_pins ENGINE/frame_ready]
set_multicycle_path -hold -end 3 -from [get_clocks FRAME_CLOCK] \
    -to [get_clocks clk_core] -through [get_pins ENGINE/frame_ready]
