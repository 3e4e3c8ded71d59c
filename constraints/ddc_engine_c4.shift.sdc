# ============================================================================
# ddc_engine_c4.shift.sdc
# Scan shift mode of the four-channel level
# ============================================================================

# The four-channel level has the ports, clocks and budgets of ddc_engine
source [file join [file dirname [info script]] ddc_engine.shift.sdc]
