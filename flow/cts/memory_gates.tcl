# ============================================================================
# memory_gates.tcl
# Memory clock gates beside their pins, then the trees
# ============================================================================

set block [ord::get_db_block]

# A memory clock gate drives one macro clock pin and nothing else, through
# the buffers that a tree may have put between them
proc memory_clock_pin {gate} {
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
            return $load
        }
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net "NULL"
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Gates at the pins
# ----------------------------------------------------------------------------

# Each gate goes outside the macro edge that holds the clock pin, level with
# the pin, so that the gated net is a few microns long; the legalizer then
# takes the nearest free site in the pin channel.
set ::ddc_memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [memory_clock_pin $inst]
    if {$pin eq ""} {
        continue
    }
    set pin_box   [$pin getBBox]
    set macro_box [[$pin getInst] getBBox]
    set halo      [[$pin getInst] getHalo]
    set gap       [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo xMax])}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $gap - [[$inst getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::ddc_memory_gates $inst
}
if {![llength $::ddc_memory_gates]} {
    error "no memory clock gate found"
}
puts "memory clock gates moved to their pins: [llength $::ddc_memory_gates]"

detailed_placement

set farthest 0.0
foreach inst $::ddc_memory_gates {
    set pin [memory_clock_pin $inst]
    set gate_box [$inst getBBox]
    set pin_box  [$pin getBBox]
    set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0) + \
        abs(([$gate_box yMin] + [$gate_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / [$block getDefUnits]}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "memory clock gates: farthest %.1f um from its pin" $farthest]

# ----------------------------------------------------------------------------
# Trees without the memory gates
# ----------------------------------------------------------------------------

# A gate balanced with the channel's flip-flops would put its memory pin one
# gate delay behind them, while every memory input needs 50 ps of hold, and
# the channel's gated tree is too shallow near the macro rows for a gate to
# move up it. The gates therefore leave the tree while it is built, and each
# channel's gates then get a small tree of their own from the channel gate's
# output, padded so that the memory pins land just ahead of the channel's
# flip-flops.
set gate_groups [dict create]
foreach inst $::ddc_memory_gates {
    set clock_pin [$inst findITerm CLK]
    dict lappend gate_groups [[$clock_pin getNet] getName] $inst
    $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# Other clock gates at their loads
# ----------------------------------------------------------------------------

# The placer set each other clock gate among its loads and the memory gates
# that then hung on its output. With the memory gates at their pins, the
# four channels' clk_div4 gates stood at x = 247 um, up to 120 um east of
# most of their flip-flops (run l9), and the gated trees ran out to them and
# back, so that clk_div4 set the common target 56 ps later than at
# ddc_engine_c4. Each such gate moves to the centre of its loads.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $::ddc_memory_gates} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} {
        continue
    }
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved_gates
}
detailed_placement
puts "clock gates moved to the centre of their loads: $moved_gates"

source [file join [file dirname [info script]] clock_trees.tcl]

# ----------------------------------------------------------------------------
# Memory gate trees
# ----------------------------------------------------------------------------

# Flip-flop arrivals below a net: the clock pins reached through clock
# buffers, gates and macros left out
proc register_arrivals {root} {
    set times {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set next [output_net $inst]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                set time [clock_arrival [sta_pin $iterm]]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
    }
    return $times
}

proc mean_of {times} {
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc memory_pin_mean {gates} {
    mean_of [lmap gate $gates {clock_arrival [sta_pin [memory_clock_pin $gate]]}]
}

# The tree put a buffer between each memory gate and its pin. The gate
# drives the pin itself instead, sized for its 25 fF, which takes a buffer
# delay out of the memory clock.
set gate_master [[ord::get_db] findMaster $::env(DDC_MEMORY_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "no cell $::env(DDC_MEMORY_GATE_CELL)"
}
set removed 0
foreach gate $::ddc_memory_gates {
    set memory_pin [memory_clock_pin $gate]
    set gated_net  [[$gate findITerm GCLK] getNet]
    while {[$memory_pin getNet] ne $gated_net} {
        set buffer [[[$memory_pin getNet] getFirstOutput] getInst]
        set buffer_net [output_net $buffer]
        set input_net "NULL"
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        $memory_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        $memory_pin connect $input_net
        incr removed
    }
    $gate swapMaster $gate_master
}
puts "memory gates: $removed tree buffers taken out, gates sized to $::env(DDC_MEMORY_GATE_CELL)"

# One root buffer for each channel's gates, at their centre, on the channel
# gate's output; the gates of a channel stand in one macro row, so the root
# drives them without a tree of its own
set memory_nets {}
set memory_clock_cells {}
set roots [dict create]
set index 0
dict for {source gates} $gate_groups {
    set source_net [$block findNet $source]
    if {$source_net eq "NULL"} {
        error "the clock net $source of the memory gates is gone after the trees"
    }
    set x 0.0
    set y 0.0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        $clock_pin connect $source_net
        lassign [$gate getLocation] gate_x gate_y
        set x [expr {$x + [microns $gate_x] / [llength $gates]}]
        set y [expr {$y + [microns $gate_y] / [llength $gates]}]
    }
    set root [insert_buffer -buffer_cell $::env(DDC_MEMORY_ROOT_CELL) -load_pins [lmap gate $gates {sta_pin [$gate findITerm CLK]}] \
        -location [list $x $y] -buffer_name memory_clock_root_$index -net_name memory_clock_$index]
    set root_inst [$block findInst [get_full_name $root]]
    lappend memory_clock_cells $root_inst
    lappend memory_nets [[output_net $root_inst] getName]
    dict set roots $source [list $root_inst $gates]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Delay buffers after each root until the memory pins' mean is within half a
# buffer of the target
set lead $::env(DDC_MEMORY_CLOCK_LEAD)
set report {}
dict for {source entry} $roots {
    lassign $entry root_inst gates
    set target [expr {[mean_of [register_arrivals [$block findNet $source]]] - $lead}]
    set added 0
    while {$target - [memory_pin_mean $gates] > $::pad_step / 2.0 && $added < 12} {
        set net [output_net $root_inst]
        lassign [$root_inst getLocation] root_x root_y
        set pad [insert_buffer -buffer_cell $::delay_buffer -net [get_nets [$net getName]] \
            -location [list [microns $root_x] [expr {[microns $root_y] + 0.27 * ($added + 1)}]] \
            -buffer_name memory_clock_pad -net_name memory_clock_pad]
        set root_inst [$block findInst [get_full_name $pad]]
        lappend memory_clock_cells $root_inst
        incr added
        estimate_parasitics -placement
    }
    set times [lmap gate $gates {clock_arrival [sta_pin [memory_clock_pin $gate]]}]
    lappend report [format "%-44s %5d %8.1f %8.1f %8.1f %8.1f" $source $added $target \
        [tcl::mathfunc::min {*}$times] [mean_of $times] [tcl::mathfunc::max {*}$times]]
}

# The new nets are clock nets, as the tree's own are, so that later steps
# leave their cells alone
foreach gate $::ddc_memory_gates {
    foreach pin {CLK GCLK} {
        [[$gate findITerm $pin] getNet] setSigType CLOCK
    }
}
foreach inst $memory_clock_cells {
    [output_net $inst] setSigType CLOCK
}

puts ""
puts [format "%-44s %5s %8s %8s %8s %8s" "channel clock" pads target min mean max]
foreach line $report {
    puts $line
}
report_clock_arrivals "with the memory gates"
