# ============================================================================
# mode_constraints.tcl
# Constraints of one mode, written out against the routed layout
# ============================================================================

# Kit table warnings
suppress_message STA 1212

# Asynchronous hclk
suppress_message STA 1010

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The port budgets take their reference pins from the routed clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -digits 3 $::env(MODE_SDC_FILE)
