# ============================================================================
# cts_timing.tcl
# Constraints read again on the built tree, then repair
# ============================================================================

# With the tree built the clocks become propagated and the port budgets take
# the reference pin nearest the mean register arrival, so the constraints are
# read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(DDC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/4_cts.def
