# ============================================================================
# eco1.tcl
# Engineering change 1 on spare cells, metal only
# ============================================================================

# The sign bit of each converter lane is inverted at its pin register, and
# the ID version bits are patched at the D pins of the read data register.
# Only the spare cells of the routed database are used: no cell is added,
# removed, moved or resized, and only the nets whose pins change are routed
# again.

read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cells as they stand
# ----------------------------------------------------------------------------

proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $state
}

set cells_before [cell_state $block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# A register bit by its RTL name, whatever suffix synthesis gave it. The
# database keeps the brackets of a bit escaped.
proc register {block rtl_name bit} {
    set prefix "${rtl_name}\\\[${bit}\\\]\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: register $rtl_name\[$bit\] found [llength $found] times"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Point that a new cell serves: the centre of the cells on its nets
proc served_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Nets of the ID read path, found by function (eco1_query.py): the one with
# the fewest pins of each kind, so that the fewest wires are routed again
set query [open $::env(ECO_QUERY) r]
set functions [dict create]
while {[gets $query line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line kind polarity pins name
    if {$kind eq "register"} {
        continue
    }
    set key "$kind.$polarity"
    if {![dict exists $functions $key]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of $kind is not in the database"
        }
        dict set functions $key $net
    }
}
close $query

proc function_net {functions key} {
    if {![dict exists $functions $key]} {
        error "ECO: the query found no net for $key"
    }
    dict get $functions $key
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {block master point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![spare_free $inst]} {
            continue
        }
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare $master"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set touched [dict create]
set purposes [dict create]
set used {}
set report {}

# Each touched net is logged with the part of the change that touched it
# first
set purpose ""
proc touch {net} {
    global touched purposes purpose
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        dict set purposes [$net getName] $purpose
    }
}

# Tie nets of the spare groups are dont_touch as well, and are held again
# after the edit
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    set held {}
    foreach edited [list $old $net] {
        if {$edited ne "NULL" && [$edited isDoNotTouch]} {
            $edited setDoNotTouch 0
            lappend held $edited
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach edited $held {
        $edited setDoNotTouch 1
    }
    touch $net
}

# A spare leaves its tie net input by input; dont_touch is lifted for the
# edit and set again, so that no later repair resizes it.
proc take_spare {master point purpose} {
    global block used report dbu
    set inst [nearest_spare $block $master $point]
    $inst setDoNotTouch 0
    lappend used $inst
    lassign [center $inst] cx cy
    lassign $point px py
    lappend report [format "ECO spare %-22s %-22s %6.1f um from %s" [$inst getName] $master \
        [expr {double(abs($cx - $px) + abs($cy - $py)) / $dbu}] $purpose]
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

set inverter_master $::env(ECO_INVERTER)
set and_or_master   $::env(ECO_AND_OR)
set nor_master      $::env(ECO_NOR)

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# ADC lanes: a spare inverter ahead of the D pin of each sign bit register
set purpose adc_lanes
foreach lane {adc_pin_i adc_pin_q} {
    set flop   [register $block u_conv.$lane 15]
    set source [pin_net $flop D]
    set driver [[$source getFirstOutput] getInst]
    set spare  [take_spare $inverter_master [served_point [list $driver $flop]] "[$flop getName] D"]
    set output [new_net eco1_${lane}_15]
    reconnect $spare A $source
    reconnect $flop D $output
    reconnect $spare Y $output
}

# DAC lanes: the tone sum reaches each DAC register through one inverter, so
# the register takes that inverter's input, which is already the inverted
# sum bit. The DAC registers stand in the south macro row's pin channels,
# where no spare group fits, and a spare inverter from the next row of groups
# left the weak inverter ahead of it driving about 100 um of wire, 83 ps over
# the kit's slew limit (run e1). An inverter left without a load stays in
# place.
set purpose dac_lanes
foreach lane {dac_i dac_q} {
    set flop   [register $block u_conv.$lane 15]
    set source [pin_net $flop D]
    set driver [[$source getFirstOutput] getInst]
    if {![string match INV* [[$driver getMaster] getName]]} {
        error "ECO: [$flop getName]/D is not driven by an inverter"
    }
    set inverted [pin_net $driver A]
    reconnect $flop D $inverted
    lappend report "ECO pins   [$flop getName]: D from [$source getName] to [$inverted getName], the input of [$driver getName]"
}

# The DAC registers now hold the offset-binary zero in reset, so the reset
# moves from the clear pin to the set pin and the tie-high to the clear pin
set purpose dac_lanes
foreach lane {dac_i dac_q} {
    set flop  [register $block u_conv.$lane 15]
    set reset [pin_net $flop RESETN]
    set high  [pin_net $flop SETN]
    set tie   [[$high getFirstOutput] getInst]
    if {![string match TIEHI* [[$tie getMaster] getName]]} {
        error "ECO: [$flop getName]/SETN is not tied high"
    }
    reconnect $flop SETN $reset
    reconnect $flop RESETN $high
    lappend report "ECO pins   [$flop getName]: SETN on [$reset getName], RESETN on [$high getName]"
}

# ID bit 8, version 0x01 to 0x02: cleared on an accepted read of word 0,
# D & (~read_accept | ~word_zero)
set purpose id_bits
set read_accept_n [function_net $functions read_accept.0]
set word_zero_n   [function_net $functions word_zero.0]
set accept_driver [[$read_accept_n getFirstOutput] getInst]
set word_driver   [[$word_zero_n getFirstOutput] getInst]

set flop   [register $block u_regs.hrdata_q 8]
set source [pin_net $flop D]
set driver [[$source getFirstOutput] getInst]
set spare  [take_spare $and_or_master [served_point [list $driver $flop $accept_driver $word_driver]] "[$flop getName] D"]
set output [new_net eco1_hrdata_8]
reconnect $spare A1 $source
reconnect $spare A2 $read_accept_n
reconnect $spare B1 $source
reconnect $spare B2 $word_zero_n
reconnect $flop D $output
reconnect $spare Y $output

# ID bit 9: set on an accepted read of word 0, D | (read_accept & word_zero)
set flop     [register $block u_regs.hrdata_q 9]
set source   [pin_net $flop D]
set driver   [[$source getFirstOutput] getInst]
set point    [served_point [list $driver $flop $accept_driver $word_driver]]
set decode   [take_spare $nor_master $point "[$flop getName] word 0 read"]
set id_read  [new_net eco1_id_read]
reconnect $decode A $read_accept_n
reconnect $decode B $word_zero_n
reconnect $decode Y $id_read
set spare    [take_spare $and_or_master $point "[$flop getName] D"]
set output   [new_net eco1_hrdata_9]
reconnect $spare A1 $source
reconnect $spare A2 $source
reconnect $spare B1 $id_read
reconnect $spare B2 $id_read
reconnect $flop D $output
reconnect $spare Y $output

foreach inst $used {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach line $report {
    puts $line
}
puts "ECO nets to route again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts "ECO net $name [dict get $purposes $name]"
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The change is metal only, so every cell must stand as it stood
set changed 0
set cells_after [cell_state $block]
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        puts "ECO cell removed: $name"
        incr changed
    } elseif {[lrange [dict get $cells_after $name] 0 2] ne [lrange [dict get $cells_before $name] 0 2]} {
        puts "ECO cell changed: $name [dict get $cells_before $name] -> [dict get $cells_after $name]"
        incr changed
    }
}
foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name]} {
        puts "ECO cell added: $name"
        incr changed
    }
}
puts "ECO cells added, removed, moved or resized: $changed"
if {$changed > 0} {
    error "ECO: the change is not metal only"
}

write_db $::env(ECO_OUTPUT)
