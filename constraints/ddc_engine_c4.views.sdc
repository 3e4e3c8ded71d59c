# ============================================================================
# ddc_engine_c4.views.sdc
# Timing view constraints of the four-channel level
# ============================================================================

# The four-channel level has the ports, clocks and budgets of ddc_engine
source [file join [file dirname [info script]] ddc_engine.views.sdc]
