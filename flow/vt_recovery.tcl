# ============================================================================
# vt_recovery.tcl
# Higher threshold on routed cells with setup slack
# ============================================================================

# The repairs move cells to low thresholds for the paths that they mend, and
# many keep them where slack came back. A cell one threshold higher has the
# same footprint and pins, and draws less internal and leakage power, so on
# the routed layout the cells with setup slack at the slow corner move up one
# threshold (SLVT to LVT, LVT to RVT) in rounds, with no new wire. The clock
# network, the clock gates, the spares and the fill keep their cells.

foreach lib $::env(VT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VT_INPUT)

set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VT_SPEF)
    read_spef $::env(VT_SPEF)
}
set ::margin $::env(VT_SETUP_MARGIN)

proc setup_slack {} {
    sta::worst_slack -max
}

# Cells that may change: not in the clock network (a register's own clock
# pin aside) or the scan enable and mode trees, not a gate, spare, tie, tap,
# filler or macro, and not driving a net so loaded that a slower edge could
# break the slew limit
proc scan_tree_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach port {scan_en scan_mode} {
        set queue [list [$block findNet $port]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
                    continue
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# Cells that carry a clock, and the divider paths ahead of the clock muxes,
# which set how late the divided trees start; a register's own clock pin
# does not count
proc clock_path_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAP|FILL|DECAP)} $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        set register [regexp {^(SDF|DFF)} $master]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {$register && [get_property $pin is_clock]} {
                continue
            }
            if {[llength [get_property $pin clocks]]} {
                dict set found [$inst getName] 1
                break
            }
        }
    }
    foreach {source clock} $::env(VT_CLOCK_MUXES) {
        set queue [list [$block findInst $source]]
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set upper [$driver getInst]
                if {![dict exists $found [$upper getName]]} {
                    dict set found [$upper getName] 1
                    if {![regexp {^(SDF|DFF)} [[$upper getMaster] getName]]} {
                        lappend queue $upper
                    }
                }
            }
        }
    }
    return $found
}

proc candidate {inst} {
    if {[dict exists $::scan_tree [$inst getName]] || [dict exists $::clock_path [$inst getName]]} {
        return 0
    }
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {_(SL|L)$} $name]} {
        return 0
    }
    if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $name] || [string match spare_* [$inst getName]]} {
        return 0
    }
    set register [regexp {^(SDF|DFF)} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {!$register || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 17} {
            return 0
        }
    }
    if {[output_slew $inst] > $::env(VT_SLEW_CEILING)} {
        return 0
    }
    return 1
}

# Slowest edge at a cell's outputs
proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# Worst setup slack through a cell: the least over its pins
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc higher_master {inst} {
    set name [[$inst getMaster] getName]
    regexp {^(.*)_(SL|L)$} $name -> base vt
    set target [dict get {SL L L R} $vt]
    [ord::get_db] findMaster ${base}_$target
}

# ----------------------------------------------------------------------------
# Slew repair on the extracted wires
# ----------------------------------------------------------------------------

# The repairs before routing judge slews on estimated wires, and in the
# level's trials a few long routed nets of the scan enable broke the kit's
# 320 ps at SS (27 pins, up to 333 ps in runs l2 and l4). The design repair
# runs again on the extracted wires, with a margin, before any threshold
# moves; cells that stand keep their places, and the nets of new or
# resized cells are routed again.
extract
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# The functional constraints hold the scan enable and mode at 0, which takes
# their trees out of the slew repair, while sign-off judges their slews; the
# case analysis is lifted for the repair, as at placement.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(VT_REPAIR_MARGIN) -cap_margin $::env(VT_REPAIR_MARGIN)
set_case_analysis 0 [get_ports {scan_mode scan_en}]

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "VT repair: [dict size $touched] nets on new or resized cells to route again"
global_route -end_incremental
detailed_route -output_drc $::env(VT_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
extract

# ----------------------------------------------------------------------------
# Threshold rounds
# ----------------------------------------------------------------------------

set ::scan_tree  [scan_tree_cells]
set ::clock_path [clock_path_cells]
puts "VT: [dict size $::scan_tree] cells on the scan enable and mode trees and [dict size $::clock_path] on clock paths keep their thresholds"

set start_slack [setup_slack]
puts [format "VT start: worst setup slack %.1f ps" $start_slack]
if {$start_slack < $::margin} {
    puts "VT: the layout starts below the margin, nothing changes"
    write_db $::env(VT_OUTPUT)
    exit 0
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round takes the cells whose slack exceeds the round's floor, those
# with the most slack first, in batches. A batch that takes the worst slack
# under the margin is taken back and tried again in halves, down to a few
# cells, so that one near path refuses only the cells on it.
proc try_batch {batch} {
    foreach inst $batch {
        dict set ::vt_old $inst [$inst getMaster]
        $inst swapMaster [higher_master $inst]
    }
    if {[setup_slack] >= $::margin} {
        return [llength $batch]
    }
    foreach inst $batch {
        $inst swapMaster [dict get $::vt_old $inst]
    }
    if {[llength $batch] <= $::env(VT_LEAST_BATCH)} {
        incr ::refused [llength $batch]
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    expr {[try_batch [lrange $batch 0 [expr {$half - 1}]]] + [try_batch [lrange $batch $half end]]}
}

set swapped 0
set refused 0
set vt_old [dict create]
foreach floor $::env(VT_SLACK_FLOORS) {
    set ranked {}
    foreach inst [$block getInsts] {
        if {![candidate $inst] || [higher_master $inst] eq "NULL"} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack > $floor} {
            lappend ranked [list $inst $slack]
        }
    }
    set ranked [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
    set round_swapped 0
    for {set first 0} {$first < [llength $ranked]} {incr first $::env(VT_BATCH)} {
        incr round_swapped [try_batch [lrange $ranked $first [expr {$first + $::env(VT_BATCH) - 1}]]]
    }
    incr swapped $round_swapped
    puts [format "VT round above %s ps: %d of %d cells one threshold up, worst setup slack %.1f ps" \
        $floor $round_swapped [llength $ranked] [setup_slack]]
}

# A slower cell can push its own edge over the ceiling where the round's
# slew was near it; such a cell goes back
set slow 0
dict for {inst master} $vt_old {
    if {[$inst getMaster] ne $master && [output_slew $inst] > $::env(VT_SLEW_CEILING)} {
        $inst swapMaster $master
        incr slow
        incr swapped -1
    }
}

puts [format "VT end: %d cells one threshold up, %d taken back, %d back for their slew, worst setup slack %.1f ps from %.1f ps" \
    $swapped $refused $slow [setup_slack] $start_slack]
write_db $::env(VT_OUTPUT)
