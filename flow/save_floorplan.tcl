# ============================================================================
# save_floorplan.tcl
# Unit regions, spare cells and floorplan database as DEF
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

if {[info exists ::env(DDC_SPARE_PITCH_X)]} {
    source [file join [file dirname [info script]] spares.tcl]
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
