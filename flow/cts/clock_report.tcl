# ============================================================================
# clock_report.tcl
# Clock arrival by domain at register and macro pins
# ============================================================================

# Shared with the procs below, also when sourced inside a procedure
set ::report_clocks   {clk_core clk_div2 clk_div4 hclk}
set ::clock_tap_sinks {}

# Rising edge midway between early and late, as the tree check takes it
proc clock_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20 || abs($early) > 1e20} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

# Arrivals of each clock's sinks, as a dict of clock to {pin time} pairs
proc clock_sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $::clock_tap_sinks} {
            continue
        }
        set time [clock_arrival $pin]
        if {$time eq ""} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {$name in $::report_clocks} {
                dict lappend arrivals $name [list [get_full_name $pin] $time]
            }
        }
    }
    return $arrivals
}

proc report_clock_arrivals {title} {
    set arrivals [clock_sink_arrivals]
    puts ""
    puts "Clock arrival, $title"
    puts [format "%-10s  %6s  %8s  %8s  %8s  %8s" clock sinks min mean max spread]
    foreach clock $::report_clocks {
        if {![dict exists $arrivals $clock]} {
            continue
        }
        set times [lmap item [dict get $arrivals $clock] {lindex $item 1}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        puts [format "%-10s  %6d  %8.1f  %8.1f  %8.1f  %8.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}

# Arrival at each clock gate and at the registers behind it
proc report_gate_arrivals {} {
    puts ""
    puts [format "%-52s  %8s  %6s  %8s  %8s  %8s" gate "at CLK" sinks min mean max]
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
        set gated_pin [get_pins -of_objects $gate -filter "name == GCLK"]
        set times {}
        foreach sink [get_fanout -from $gated_pin -endpoints_only -flat] {
            set time [clock_arrival $sink]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        puts [format "%-52s  %8.1f  %6d  %8.1f  %8.1f  %8.1f" [get_full_name $gate] [clock_arrival $clock_pin] \
            [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}
