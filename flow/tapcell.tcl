# ============================================================================
# tapcell.tcl
# Well taps and end caps
# ============================================================================

# Taps every 25 um keep every cell within 12.5 um of a tap along its row,
# well inside the kit's 30 um.
tapcell \
    -distance       $::env(DDC_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
