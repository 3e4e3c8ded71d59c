# ============================================================================
# ddc_engine_c4.mk
# Layout settings of the four-channel level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE             = asap7sc7p5t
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
# Spare cells
# ----------------------------------------------------------------------------

# One group every 26 um each way, clear of the macro rows, so that a metal
# change finds a gate within about 18 um of any cell
export DDC_SPARE_PITCH_X      = 26.0
export DDC_SPARE_PITCH_Y      = 26.0
