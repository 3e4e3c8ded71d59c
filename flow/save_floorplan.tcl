# ============================================================================
# save_floorplan.tcl
# Register file region and floorplan database as DEF
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

write_def $::env(RESULTS_DIR)/2_floorplan.def
