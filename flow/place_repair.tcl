# ============================================================================
# place_repair.tcl
# Setup repair at the slow corner before legalization
# ============================================================================

# The stock placement repairs only slew and load, which left clk_core 62 ps
# short, so setup is repaired here and legalized by the step's own placer.
estimate_parasitics -placement
repair_timing_helper -setup

# Test controls are constant under case analysis, so repair passes their nets
# by, while sign-off holds every pin to the slew limit. They are repaired
# with the case analysis lifted, which then stands again for what follows.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
