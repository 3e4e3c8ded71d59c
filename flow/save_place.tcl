# ============================================================================
# save_place.tcl
# Placed database as DEF, with timing reports
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_worst_slack -max > $report
report_tns         -max >> $report
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 40 -format end >> $report
}
report_checks -path_delay max -group_path_count 10 >> $report

# ----------------------------------------------------------------------------
# Failing paths by unit
# ----------------------------------------------------------------------------

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(channel\[\d+\]\.u_channel(?:\.u_[a-z0-9_]+)?)} $name -> unit]} {
        return [regsub {\[\d+\]} $unit {[*]}]
    }
    if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return "top"
}

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set end   [unit_of [get_full_name [$path endpoint]]]
    set start [unit_of [get_full_name [$path startpoint]]]
    set key "$start -> $end"
    set slack [$path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}

set out [open $::env(REPORTS_DIR)/3_place_units.rpt w]
puts $out [format "%-60s  %9s  %10s" "from -> to" endpoints "worst (ps)"]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count worst
    puts $out [format "%-60s  %9d  %10.1f" $key $count [sta::time_sta_ui $worst]]
}
close $out
