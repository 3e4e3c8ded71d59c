# ============================================================================
# macros.tcl
# SRAM rows along the north and south core edges
# ============================================================================

source [file join [file dirname [info script]] macro_rows.tcl]

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set core   [$block getCoreArea]

set core_left   [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

# The SRAM pins sit on M4 tracks only at multiples of the M4 pitch, so a north
# macro whose height is no multiple of it stands up to one pitch below the edge.
set track_pitch 0.048

# ----------------------------------------------------------------------------
# Back-to-back pairs
# ----------------------------------------------------------------------------

# R0 puts the pins on the west edge and MY on the east edge, so each pair
# turns its backs together and every pin edge faces a pin channel.
set plan [macro_row_plan $block]

dict for {inst place} [dict get $plan macros] {
    lassign $place row x orientation
    set height [expr {[[$inst getMaster] getHeight] / $dbu}]
    if {$row eq "south"} {
        set y $core_bottom
    } else {
        set y [expr {floor(($core_top - $height) / $track_pitch + 1e-6) * $track_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] $y] -orientation $orientation
}

dict for {row length} [dict get $plan lengths] {
    puts [format "Macro row %-5s  %7.2f um from x = %.1f um" $row $length $::env(DDC_LOGIC_WEST_WIDTH)]
}
