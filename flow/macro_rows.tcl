# ============================================================================
# macro_rows.tcl
# SRAM row plan by channel and bank
# ============================================================================

# Row and x of every SRAM, in um from the west core edge. FIR pairs take the
# first pair slots east of DDC_FIR_WEST, and capture pairs fill the slots
# from the row start and then those east of the FIR pairs.
proc macro_row_plan {block} {
    set dbu         [expr {double([$block getDefUnits])}]
    set row_start   $::env(DDC_LOGIC_WEST_WIDTH)
    set pin_channel $::env(DDC_PIN_CHANNEL)
    set fir_west    $::env(DDC_FIR_WEST)

    set width 0.0
    set channels {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set width [expr {max($width, [$master getWidth] / $dbu)}]
        if {[regexp {channel\[(\d+)\].*bank\[(\d+)\]} $name -> channel bank]} {
            dict set capture $channel $bank $inst
        } elseif {[regexp {channel\[(\d+)\].*u_history_([ab])} $name -> channel side]} {
            dict set fir $channel $side $inst
        } else {
            error "macro $name belongs to no capture bank or FIR history"
        }
        if {$channel ni $channels} {
            lappend channels $channel
        }
    }
    set channels [lsort -integer $channels]
    set count [llength $channels]

    # The south row takes the capture banks of the first half of the channels,
    # rounded up, and the FIR pairs of the first half, rounded down, so the
    # rows differ by one pair at most at any CHANNELS.
    set south_capture [expr {($count + 1) / 2}]
    set south_fir     [expr {$count / 2}]
    foreach row {south north} {
        set capture_order($row) {}
        set fir_order($row) {}
    }
    foreach channel $channels {
        set index [lsearch $channels $channel]
        set row [expr {$index < $south_capture ? "south" : "north"}]
        foreach bank [lsort -integer [dict keys [dict get $capture $channel]]] {
            lappend capture_order($row) [dict get $capture $channel $bank]
        }
        set row [expr {$index < $south_fir ? "south" : "north"}]
        foreach side {a b} {
            lappend fir_order($row) [dict get $fir $channel $side]
        }
    }

    # Pair slots along each row
    set pitch    [expr {2.0 * $width + $pin_channel}]
    set fir_slot [expr {int(ceil(($fir_west - $row_start) / $pitch - 1e-6))}]
    set plan {}
    set lengths {}
    foreach row {south north} {
        set captures $capture_order($row)
        set west_count [expr {min([llength $captures], 2 * $fir_slot)}]
        set west [lrange $captures 0 [expr {$west_count - 1}]]
        set east [lrange $captures $west_count end]

        set slots {}
        for {set index 0} {$index < [llength $west]} {incr index 2} {
            lappend slots [expr {$index / 2}] [lrange $west $index [expr {$index + 1}]]
        }
        set slot $fir_slot
        foreach order [list $fir_order($row) $east] {
            for {set index 0} {$index < [llength $order]} {incr index 2} {
                lappend slots $slot [lrange $order $index [expr {$index + 1}]]
                incr slot
            }
        }

        set last 0
        foreach {slot pair} $slots {
            set x [expr {$row_start + $slot * $pitch}]
            lassign $pair first second
            dict set plan $first  [list $row $x R0]
            dict set plan $second [list $row [expr {$x + $width}] MY]
            set last [expr {max($last, $slot + 1)}]
        }
        dict set lengths $row [expr {$last * $pitch}]
    }
    return [dict create macros $plan lengths $lengths channels $count]
}
