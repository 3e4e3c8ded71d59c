# ============================================================================
# picture.tcl
# Layout picture from a DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Nets/*"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.25 $::env(IMAGE_FILE)
