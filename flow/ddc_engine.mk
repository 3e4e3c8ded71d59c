# ============================================================================
# ddc_engine.mk
# Layout settings of the three-channel level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DDC_UTILIZATION        = 0.63
export DDC_DIE_MARGIN         = 2.16
export DDC_LOGIC_WEST_WIDTH   = 68.0
export DDC_PIN_CHANNEL        = 5.0
export DDC_FIR_WEST           = 176.0
export DDC_FIR_EAST           = 220.0
export DDC_TAP_DISTANCE       = 25
export DDC_REGS_WEST          = 250.0
export DDC_PORT_STRIP         = 4.0
export DDC_CLKGEN_SIZE        = 30.0
export DDC_CLKGEN_OFFSET      = 8.0
