# ============================================================================
# place_repair_regions.tcl
# Setup repair with added buffers kept out of the unit regions
# ============================================================================

# A buffer that the resizer adds on a region member's net joins the member's
# region, and placement then puts it in that region however far its other
# pins stand. On layout l10 a buffer on dividers_running stood in the clock
# generator's corner while its input came from x = 164 um and its loads stood
# at x = 233 um, so the net ran out to the corner and back through 650 ps of
# buffers. Such buffers leave the regions and move to the centre of the
# other pins on their nets, before the repair and again after it.
proc release_region_buffers {} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst getSourceType] ne "TIMING" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            $group removeInst $inst
            set sum_x 0
            set sum_y 0
            set pins 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    set box [[$other getInst] getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr pins
                }
            }
            if {$pins} {
                $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
            }
            incr released
        }
    }
    return $released
}

set released [release_region_buffers]
source [file join [file dirname [info script]] place_repair.tcl]
incr released [release_region_buffers]
puts "buffers added by the resizer taken out of the unit regions: $released"
