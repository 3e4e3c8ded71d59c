# ============================================================================
# eco_hold.tcl
# Hold repair of one mode on the routed database
# ============================================================================

# The flow repairs timing in the functional mode only. This stage takes one
# other mode at the fast corner on the routed layout, buffers its hold
# misses, and routes the touched nets again.

foreach lib $::env(ECO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The extracted wires reach the timer through a SPEF of the session; the
# extraction alone leaves the timer on its estimate.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}

proc hold_slack {} {
    sta::worst_slack -min
}

extract
set start_slack [hold_slack]
puts [format "ECO start: worst hold slack %.1f ps" $start_slack]

# The tree builder can leave a leaf buffer whose sinks all went to others.
# Spare buffers drive nothing by design and may not be touched.
set block [ord::get_db_block]
set idle_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend idle_buffers $inst
            }
        }
    }
}
puts "ECO start: [llength $idle_buffers] buffers drive nothing"

# With nothing to repair the router does not run, and its report stays empty
if {$start_slack >= $::env(ECO_HOLD_MARGIN) && [llength $idle_buffers] == 0} {
    puts "ECO: nothing to repair"
    close [open $::env(ECO_DRC_REPORT) w]
    write_db $::env(ECO_OUTPUT)
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that stand keep their places, so that only new cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# An idle buffer goes with its output net, and its input net is routed again
set rerouted [dict create]
foreach inst $idle_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        } else {
            dict set rerouted [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

# Nets on new, moved or resized cells lose their wires and are routed again
set touched $rerouted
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
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract
puts [format "ECO end: worst hold slack %.1f ps, from %.1f ps" [hold_slack] $start_slack]
write_db $::env(ECO_OUTPUT)
