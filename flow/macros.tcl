# ============================================================================
# macros.tcl
# SRAM rows along the north and south core edges
# ============================================================================

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set core   [$block getCoreArea]

set core_left   [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

set row_start   [expr {$core_left + $::env(DDC_LOGIC_WEST_WIDTH)}]
set pin_channel $::env(DDC_PIN_CHANNEL)

# The SRAM pins sit on M4 tracks only at multiples of the M4 pitch, so a north
# macro whose height is no multiple of it stands up to one pitch below the edge.
set track_pitch 0.048

# ----------------------------------------------------------------------------
# Macros by channel and bank
# ----------------------------------------------------------------------------

# Each row holds two channels: ten capture banks west of the FIR SRAMs, then
# the four FIR SRAMs, then the last six capture banks.
set rows {south {0 1} north {2 3}}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_256x32"} {
        regexp {channel\\?\[(\d+)\\?\].*bank\\?\[(\d+)\\?\]} $name -> channel bank
        set slot($channel,capture,$bank) $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        regexp {channel\\?\[(\d+)\\?\].*u_history_([ab])} $name -> channel side
        set slot($channel,fir,$side) $inst
    }
}

# ----------------------------------------------------------------------------
# Placement in back-to-back pairs
# ----------------------------------------------------------------------------

# R0 puts the pins on the west edge and MY on the east edge, so each pair
# turns its backs together and every pin edge faces a pin channel.
dict for {row channels} $rows {
    lassign $channels first second
    set order {}
    for {set bank 0} {$bank < 8} {incr bank} {
        lappend order $slot($first,capture,$bank)
    }
    lappend order $slot($second,capture,0) $slot($second,capture,1)
    lappend order $slot($first,fir,a) $slot($first,fir,b) $slot($second,fir,a) $slot($second,fir,b)
    for {set bank 2} {$bank < 8} {incr bank} {
        lappend order $slot($second,capture,$bank)
    }

    set x $row_start
    set index 0
    foreach inst $order {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / $dbu}]
        set height [expr {[$master getHeight] / $dbu}]
        if {$row eq "south"} {
            set y $core_bottom
        } else {
            set y [expr {floor(($core_top - $height) / $track_pitch + 1e-6) * $track_pitch}]
        }
        if {$index % 2 == 0} {
            set orientation R0
        } else {
            set orientation MY
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [expr {$x + $width}]
        if {$index % 2 == 1} {
            set x [expr {$x + $pin_channel}]
        }
        incr index
    }
}
