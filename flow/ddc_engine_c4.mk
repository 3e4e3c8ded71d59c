# ============================================================================
# ddc_engine_c4.mk
# Layout settings of the four-channel level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed from the first synthesis with the spare cells, 62.6% at the
# start, within the specification's 53,000 um2
export DDC_DIE_SIZE           = 319.68 159.84
export DDC_UTILIZATION        = 0.63
export DDC_DIE_MARGIN         = 2.16
export DDC_LOGIC_WEST_WIDTH   = 68.0
export DDC_PIN_CHANNEL        = 5.0
export DDC_FIR_WEST           = 176.0
export DDC_FIR_EAST           = 220.0
export DDC_TAP_DISTANCE       = 25
export DDC_REGS_WEST          = 270.0
export DDC_PORT_STRIP         = 4.0
export DDC_CLKGEN_SIZE        = 12.0
export DDC_CLKGEN_OFFSET      = 8.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Sink clusters of up to 40 within 50 um take a buffer level off the gated
# trees, 8 to 23 ps on every domain in the routing trials. The wide clk_div4
# trunk of the three-channel level arrived 31 ps later routed than without
# it, so no trunk gets the rule.
export DDC_SINK_CLUSTER_SIZE     = 40
export DDC_SINK_CLUSTER_DIAMETER = 50
export DDC_TRUNK_CLOCKS          =

# clk_div2 sets the common target here. clk_core stands 28 ps and clk_div4
# 12 ps ahead of it, so that clk_core stays under its 380 ps ceiling and
# every crossing pair keeps at least 20 ps of the 60 ps skew limit. The lags
# from the estimate to the routed arrivals are those of trial x28.
export DDC_DOMAIN_LEAD           = clk_core 28.0 clk_div4 12.0
export DDC_ROUTE_LAG             = clk_core 32.0 clk_div2 30.0 clk_div4 45.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group every 26 um each way, clear of the macro rows, so that a metal
# change finds a gate within about 18 um of any cell
export DDC_SPARE_PITCH_X      = 26.0
export DDC_SPARE_PITCH_Y      = 26.0
