# ============================================================================
# spares.tcl
# Spare cell groups on a grid over the core
# ============================================================================

source [file join [file dirname [info script]] spare_plan.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Blocked areas: macros with their halo, taps and the unit regions
# ----------------------------------------------------------------------------

# A group keeps clear of the macros and their pin channels, since those hold
# the hold buffers of the SRAM inputs, and of the reset and divider region at
# the clock pin.
set keep_out {}
set halo [expr {int(3.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        if {[$region getName] eq "clkgen_corner"} {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Placed cells by row, so that a group steps past the taps
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set pitch_x [expr {int($::env(DDC_SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {int($::env(DDC_SPARE_PITCH_Y) * $dbu)}]
set mix     [spare_mix]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]

set group_width [expr {[$tie_master getWidth] + 2 * $site_width}]
foreach {master_name count} $mix {
    set group_width [expr {$group_width + $count * ([[$db findMaster $master_name] getWidth] + 2 * $site_width)}]
}

set groups 0
set cells  0
set area   0.0
set sites  [spare_sites [$core xMin] [$core yMin] [$core xMax] [$core yMax] $pitch_x $pitch_y]
foreach site $sites {
    lassign $site center_x center_y

    # Group on the row of the grid point, centred on it and snapped to sites
    set row_found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $center_y && $center_y < [$box yMax]} {
            set row_found $row
            break
        }
    }
    if {$row_found eq ""} {
        continue
    }
    lassign [$row_found getOrigin] row_x row_y
    set row_orient [$row_found getOrient]
    set x [expr {$row_x + int(($center_x - $group_width / 2 - $row_x) / $site_width) * $site_width}]
    set span [list $x $row_y [expr {$x + $group_width}] [[$row_found getBBox] yMax]]
    if {[overlaps $span $keep_out]} {
        continue
    }

    set name_base [format "spare_%d_%d" [expr {($center_x - [$core xMin]) / $pitch_x}] \
        [expr {($center_y - [$core yMin]) / $pitch_y}]]
    set tie_net [odb::dbNet_create $block ${name_base}_low]

    set members [list tie $tie_master]
    foreach {master_name count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster $master_name]
            set kind [string tolower [regsub {x.*$} $master_name {}]]
            lappend members ${kind}_$index $master
        }
    }

    foreach {member master} $members {
        # Step east past taps already in the row
        set width [$master getWidth]
        if {[dict exists $row_cells $row_y]} {
            set moved 1
            while {$moved} {
                set moved 0
                foreach taken [dict get $row_cells $row_y] {
                    lassign $taken taken_x0 taken_x1
                    if {$x < $taken_x1 + $site_width && $taken_x0 < $x + $width + $site_width} {
                        set x [expr {$taken_x1 + $site_width}]
                        set moved 1
                    }
                }
            }
        }
        set inst [odb::dbInst_create $block $master ${name_base}_$member]
        $inst setOrient $row_orient
        $inst setLocation $x $row_y
        set shift [expr {$row_y - [[$inst getBBox] yMin]}]
        $inst setLocation $x [expr {$row_y + $shift}]
        $inst setPlacementStatus FIRM
        dict lappend row_cells $row_y [list $x [expr {$x + $width}]]
        set x [expr {$x + $width + $site_width}]

        # Inputs low and outputs open. The flop's clock pin is tied too, so
        # it is no clock sink and joins no scan chain.
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {$member eq "tie" && [[$iterm getMTerm] getName] eq $tie_pin} {
                $iterm connect $tie_net
            }
        }
        # The tree builder stops on a flop that may not be touched, so the
        # spare flop stays free.
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr cells
        set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
    }
    $tie_net setDoNotTouch 1
    incr groups
}

global_connect
puts [format "Spare cells: %d groups of %d cells, %d cells, %.1f um2, pitch %.1f x %.1f um" \
    $groups [expr {[llength $members] / 2}] $cells $area $::env(DDC_SPARE_PITCH_X) $::env(DDC_SPARE_PITCH_Y)]
