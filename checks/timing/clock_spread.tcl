# ============================================================================
# clock_spread.tcl
# How far each synchronous clock's registers and macros stand from the root
# of its tree, and when the clock reaches them
# ============================================================================
#
# A record, not a check: it prints a table and passes or fails on nothing
# but its own inputs. For each of clk_core, clk_div2 and clk_div4 it takes
# the clock pins that this clock alone reaches in the functional mode at the
# slow corner, and gives their count, the Manhattan distance of each cell's
# origin from the root (the clk_core port, or the clock mux of a divided
# clock), and the late arrival of the clock at them.

source [file join [file dirname [info script]] session.tcl]

set def_file [setting DEF_FILE]
set stage    [setting STAGE final]

read_corner slow
read_layout $def_file
read_mode func $stage
set parasitics [read_parasitics $stage]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc root_location {clock} {
    set root_cells {clk_div2 u_clkgen.u_mux_div2.u_cell clk_div4 u_clkgen.u_mux_div4.u_cell}
    if {[dict exists $root_cells $clock]} {
        set inst [$::block findInst [dict get $root_cells $clock]]
        if {$inst eq "NULL"} {
            puts "FAIL  no clock mux [dict get $root_cells $clock]"
            exit 2
        }
        return [$inst getLocation]
    }
    set bterm [$::block findBTerm $clock]
    if {$bterm eq "NULL"} {
        puts "FAIL  no port $clock"
        exit 2
    }
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

puts "Clock spread of $def_file, functional mode at the slow corner, $parasitics"
puts [format "%-9s %6s %9s %9s %9s %9s %9s %9s" clock sinks "mean um" "p90 um" "max um" "mean ps" "p90 ps" "max ps"]
set failures 0
foreach clock {clk_core clk_div2 clk_div4} {
    lassign [root_location $clock] root_x root_y
    set distances {}
    set arrivals  {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            continue
        }
        set inst [$block findInst [plain_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend distances [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
        lappend arrivals $arrival
    }
    if {![llength $distances]} {
        puts "FAIL  no clock pin of $clock found"
        incr failures
        continue
    }
    set distances [lsort -real $distances]
    set arrivals  [lsort -real $arrivals]
    set count [llength $distances]
    puts [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $count \
        [expr {[tcl::mathop::+ {*}$distances] / $count}] [percentile $distances 0.9] [lindex $distances end] \
        [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [percentile $arrivals 0.9] [lindex $arrivals end]]
}
exit [expr {$failures ? 1 : 0}]
