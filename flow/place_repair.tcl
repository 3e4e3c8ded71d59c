# ============================================================================
# place_repair.tcl
# Setup repair at the slow corner before legalization
# ============================================================================

# The stock placement repairs only slew and load, which left clk_core 62 ps
# short, so setup is repaired here and legalized by the step's own placer.
estimate_parasitics -placement
repair_timing_helper -setup
