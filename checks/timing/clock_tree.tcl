# ============================================================================
# clock_tree.tcl
# Clock insertion, skew, forwarded clocks and clock slew
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set def_file [setting DEF_FILE]
set stage    [setting STAGE]
set mode     [setting MODE func]
set corner   [setting CORNER]

set clocks           {clk_core clk_div2 clk_div4}
set insertion_limit  {clk_core 380.0 clk_div2 450.0 clk_div4 450.0}
set skew_limit       60.0
# Port registers' own allowed spread
set forward_limit    30.0

if {![tree_built $stage]} {
    puts "FAIL  no clock tree at $stage"
    exit 1
}

read_corner $corner
read_layout $def_file
read_mode $mode $stage
set parasitics [read_parasitics $stage]

set failures 0
proc judge {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    incr ::failures [expr {!$ok}]
}

# The rising edge is taken midway between early and late, so that the 5%
# derates do not count as skew.
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20 || abs($early) > 1e20} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc port_arrival {port} {
    with_output_to_variable text [list report_arrival [get_ports $port]]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc instance_of {pin_name} {
    string range $pin_name 0 [string last / $pin_name]-1
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------

# The dividers hang on the root of the clk_core tree, outside its balancing,
# so they count for insertion but not for skew. Shift mode bypasses them, so
# they are traced through disabled arcs too.
set dividers {}
set divider_outputs {}
foreach clock {clk_div2 clk_div4} {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat -trace_arcs all] {
            if {[get_property $start is_register_clock]} {
                dict set dividers [plain_name $start] 1
                set cell [get_cells -of_objects $start]
                dict set divider_outputs $clock [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
}

# Spare flops have their clock pin tied low until a metal change uses them,
# so an unclocked spare_* flop is counted apart and not as a fault.
set sink_clocks {}
set unclocked 0
set idle_spares 0
foreach pin [all_registers -clock_pins] {
    set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {![llength $pin_clocks]} {
        if {[string match spare_* [plain_name $pin]]} {
            incr idle_spares
        } else {
            incr unclocked
        }
        continue
    }
    foreach clock $clocks {
        if {$clock in $pin_clocks} {
            dict lappend sink_clocks $clock $pin
        }
    }
}

set sink_arrival {}
set domain_rows  {}
foreach clock $clocks {
    set balanced {}
    set divider_times {}
    set pins {}
    if {[dict exists $sink_clocks $clock]} {
        set pins [dict get $sink_clocks $clock]
    }
    foreach pin $pins {
        set name [plain_name $pin]
        set time [arrival $pin]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        dict set sink_arrival $name $time
        if {[dict exists $dividers $name]} {
            lappend divider_times $time
        } else {
            lappend balanced $time
        }
    }
    lappend domain_rows [list $clock $balanced]
    if {[llength $divider_times]} {
        lappend domain_rows [list "$clock dividers" $divider_times]
    }
}

puts "Clock tree of [file tail $def_file] at $stage, $mode mode, $corner corner"
puts "Parasitics $parasitics; arrivals are the mean of early and late"
puts "Spare flops with a tied clock pin, left out: $idle_spares"
puts ""
puts [format "%-20s  %7s  %8s  %8s  %8s  %8s" domain sinks "min" "mean" "max" "skew"]
puts [string repeat - 70]
foreach row $domain_rows {
    lassign $row label times
    if {![llength $times]} {
        puts [format "%-20s  %7d" $label 0]
        continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-20s  %7d  %8.1f  %8.1f  %8.1f  %8.1f" $label [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
puts [string repeat - 70]
puts ""

# ----------------------------------------------------------------------------
# Crossing flop pairs
# ----------------------------------------------------------------------------

# Capture minus launch arrival
set pair_rows {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set pairs 0
        set lowest  1e30
        set highest -1e30
        set worst_text ""
        # Path ends go stale at the next timing query, so their pins are
        # taken out first. Pins are kept as objects, since a name with bit
        # indexes reads as a pattern.
        set ends [find_timing_paths -path_delay max \
            -from [get_clocks $launch] -to [get_clocks $capture] \
            -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9]
        set end_pins {}
        foreach end $ends {
            set target [$end target_clk_path]
            if {$target ne "NULL"} {
                lappend end_pins [list [$end pin] [$target pin]]
            }
        }
        foreach end_pin $end_pins {
            lassign $end_pin data_pin capture_pin
            set capture_name [plain_name $capture_pin]
            if {![dict exists $sink_arrival $capture_name]} {
                continue
            }
            set capture_time [dict get $sink_arrival $capture_name]
            foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
                set launch_name [plain_name $start]
                if {![dict exists $sink_arrival $launch_name]} {
                    continue
                }
                set start_clocks [lmap item [get_property $start clocks] {get_name $item}]
                if {$launch ni $start_clocks} {
                    continue
                }
                set skew [expr {$capture_time - [dict get $sink_arrival $launch_name]}]
                incr pairs
                if {abs($skew) > max(abs($lowest), abs($highest)) || $worst_text eq ""} {
                    set worst_text "[instance_of $launch_name] -> [instance_of $capture_name]"
                }
                set lowest  [expr {min($lowest, $skew)}]
                set highest [expr {max($highest, $skew)}]
            }
        }
        lappend pair_rows [list $launch $capture $pairs $lowest $highest $worst_text]
    }
}

puts [format "%-9s  %-9s  %7s  %9s  %9s  %s" launch capture pairs "min skew" "max skew" "worst pair"]
puts [string repeat - 100]
foreach row $pair_rows {
    lassign $row launch capture pairs lowest highest worst_text
    if {$pairs == 0} {
        puts [format "%-9s  %-9s  %7d" $launch $capture 0]
        continue
    }
    puts [format "%-9s  %-9s  %7d  %9.1f  %9.1f  %s" $launch $capture $pairs $lowest $highest $worst_text]
}
puts [string repeat - 100]
puts ""

# ----------------------------------------------------------------------------
# Forwarded clocks against their port registers
# ----------------------------------------------------------------------------

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set name [plain_name $pin]
        if {[get_property $pin is_register_clock]} {
            lappend found $name
        } else {
            foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $other is_register_clock]} {
                    lappend found [plain_name $other]
                }
            }
        }
    }
    lsort -unique $found
}

set converter_pins [register_clock_pins [concat \
    [get_fanout -from [get_ports {adc_i* adc_q*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dac_i* dac_q*}] -startpoints_only -flat]]]
set frame_pins [register_clock_pins [concat \
    [get_fanout -from [get_ports frame_ready] -endpoints_only -flat] \
    [get_fanin -to [get_ports {frame_data* frame_valid frame_first}] -startpoints_only -flat]]]

set forward_rows {}
foreach {port registers} [list adc_clk $converter_pins clk_div4_out $frame_pins] {
    set times {}
    foreach name $registers {
        if {[dict exists $sink_arrival $name]} {
            lappend times [dict get $sink_arrival $name]
        }
    }
    lappend forward_rows [list $port [port_arrival $port] [llength $registers] $times]
}

puts [format "%-13s  %9s  %9s  %9s  %10s" port "at pin" registers "mean" difference]
puts [string repeat - 60]
foreach row $forward_rows {
    lassign $row port at_pin count times
    if {$at_pin eq "" || ![llength $times]} {
        puts [format "%-13s  %9s  %9d" $port [expr {$at_pin eq "" ? "none" : [format %.1f $at_pin]}] $count]
        continue
    }
    set average [mean $times]
    puts [format "%-13s  %9.1f  %9d  %9.1f  %10.1f" $port $at_pin $count $average [expr {$at_pin - $average}]]
}
puts [string repeat - 60]
puts ""

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Clock-path limits from the SDC
set slew_limits {}
foreach arguments $recorded_slew {
    if {"-clock_path" ni $arguments} {
        continue
    }
    set value ""
    set objects {}
    foreach word $arguments {
        if {[string match -* $word]} {
            continue
        }
        if {$value eq "" && [string is double -strict $word]} {
            set value $word
        } else {
            lappend objects {*}$word
        }
    }
    foreach object $objects {
        if {![catch {get_name $object} name]} {
            dict set slew_limits $name $value
        }
    }
}

# Divider outputs ahead of the muxes
set pin_clock_names {}
dict for {clock outputs} $divider_outputs {
    foreach output $outputs {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            dict set pin_clock_names $pin $clock
        }
    }
}

foreach pin [get_pins -hierarchical *] {
    set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[llength $pin_clocks]} {
        dict set pin_clock_names $pin $pin_clocks
    }
}

set tree_pins [dict size $pin_clock_names]
set worst_slew 0.0
set worst_slew_pin ""
set over {}
dict for {pin pin_clocks} $pin_clock_names {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [plain_name $pin]
    }
    foreach name $pin_clocks {
        if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
            lappend over [format "%s %.1f ps on %s" [plain_name $pin] $slew $name]
            break
        }
    }
}

if {[dict size $slew_limits]} {
    set limit_text [join [lmap {name value} $slew_limits {format "%s %s ps" $name $value}] ", "]
} else {
    set limit_text "none set by the SDC"
}
puts [format "Clock-path slew at %d tree pins, worst %.1f ps at %s" $tree_pins $worst_slew $worst_slew_pin]
puts "Clock-path limits: $limit_text"
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

judge [expr {$unclocked == 0}] "$unclocked register clock pins without a clock arrival"

foreach row $domain_rows {
    lassign $row label times
    set clock [lindex $label 0]
    if {![llength $times]} {
        judge 0 "$label has no sinks"
        continue
    }
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set limit [dict get $insertion_limit $clock]
    judge [expr {$high <= $limit}] [format "%s insertion %.1f ps within %.0f ps" $label $high $limit]
    if {[llength $label] == 1} {
        judge [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f ps within %.0f ps" $label [expr {$high - $low}] $skew_limit]
    }
}

foreach row $pair_rows {
    lassign $row launch capture pairs lowest highest worst_text
    if {$pairs == 0} {
        continue
    }
    set worst [expr {max(abs($lowest), abs($highest))}]
    judge [expr {$worst <= $skew_limit}] [format "%s to %s pair skew %.1f ps within %.0f ps" $launch $capture $worst $skew_limit]
}
set all_pairs [tcl::mathop::+ {*}[lmap row $pair_rows {lindex $row 2}]]
judge [expr {$all_pairs > 0}] "$all_pairs crossing flop pairs found"

foreach row $forward_rows {
    lassign $row port at_pin count times
    if {$at_pin eq "" || ![llength $times]} {
        judge 0 "$port has no arrival or no port registers"
        continue
    }
    set difference [expr {$at_pin - [mean $times]}]
    judge [expr {abs($difference) <= $forward_limit}] \
        [format "%s %.1f ps from its port registers' mean, within %.0f ps" $port $difference $forward_limit]
}

judge [expr {[llength $over] == 0}] "[llength $over] clock-path pins over their slew limit"
foreach text [lrange $over 0 19] {
    puts "      $text"
}

verdict $failures "clock tree $mode $corner at $stage"
