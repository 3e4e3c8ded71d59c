# ============================================================================
# ddc_engine.views.sdc
# Functional constraints for writing the partition's timing views
# ============================================================================

# The views are written from the routed layout
set ::clock_tree_built 1

# The func constraints are read with set_driving_cell as a no-op, so that no
# input driver, the clock ports' included, is counted into the arcs. The SoC
# times the partition behind its own drivers.
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] ddc_engine.func.sdc]

rename set_driving_cell {}
rename ::views_set_driving_cell set_driving_cell
