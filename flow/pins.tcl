# ============================================================================
# pins.tcl
# Pin sides by interface
# ============================================================================

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_width   [expr {[$die xMax] / $dbu}]
set die_height  [expr {[$die yMax] / $dbu}]
set core_left   [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Band between the macro rows
# ----------------------------------------------------------------------------

set band_bottom 0.0
set band_top    $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] / $dbu < $die_height / 2.0} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / $dbu)}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Clock and reset, southwest corner
# ----------------------------------------------------------------------------

# place_pin takes the shape's centre and snaps nothing: the centre stands half
# a pin length inside the west edge and on an M4 track, or the router marks
# the pin off grid and outside the die.
# The flow sources this hook inside a procedure, so the grid is kept in
# namespace variables for the procedure below.
set m4_grid   [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set ::ddc_m4_origin [expr {[lindex $m4_grid 0] / $dbu}]
set ::ddc_m4_pitch  [expr {([lindex $m4_grid 1] - [lindex $m4_grid 0]) / $dbu}]
proc on_m4_track {y} {
    return [expr {$::ddc_m4_origin + round(($y - $::ddc_m4_origin) / $::ddc_m4_pitch) * $::ddc_m4_pitch}]
}
set pin_length 0.240
set pin_x      [expr {$pin_length / 2.0}]
set corner_y   [on_m4_track [expr {$core_bottom + 1.0}]]
place_pin -pin_name clk_core   -layer M4 -location [list $pin_x $corner_y] \
    -pin_size [list $pin_length 0.024]
place_pin -pin_name rst_core_n -layer M4 -location [list $pin_x [on_m4_track [expr {$corner_y + 1.0}]]] \
    -pin_size [list $pin_length 0.024]

# ----------------------------------------------------------------------------
# Interfaces by edge
# ----------------------------------------------------------------------------

set west_pins  [port_names {adc_i* adc_q* dac_i* dac_q* adc_clk}]
set east_pins  [port_names {frame_* clk_div4_out hclk hresetn ahb_*}]
set north_pins [port_names {scan_mode scan_en scan_in* scan_out*}]

set west_bottom [expr {$corner_y + 3.0}]
set west_top    [expr {$die_height / 2.0}]
set east_bottom [expr {$band_bottom + 1.0}]
set east_top    [expr {$band_top - 1.0}]
set north_left  [expr {$core_left + 2.0}]
set north_right [expr {$core_left + $::env(DDC_LOGIC_WEST_WIDTH) - 2.0}]

set_io_pin_constraint -pin_names $west_pins  -region left:$west_bottom-$west_top
set_io_pin_constraint -pin_names $east_pins  -region right:$east_bottom-$east_top
set_io_pin_constraint -pin_names $north_pins -region top:$north_left-$north_right
