# ============================================================================
# layout_audit.tcl
# Layout against constraints, supplies, legality, routing and slack
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set failures 0
proc judge {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the constraints must find something, since an empty
# one leaves its constraint applying to nothing. Queries with -quiet may come
# back empty on purpose.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
# A routed layout is timed on its built tree and extracted wires
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename $query {}
    rename sdc_$query $query
}

foreach item $unmatched {
    judge 0 "constraint query matches nothing: $item"
}
judge [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraint queries match nothing"

if {$routed} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The forwarded clock ports are clock sources, not data endpoints, and an
# endpoint that only a set_max_delay bound reaches is timed by that bound.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || $endpoint in $clock_ports} {
        continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] && [llength [find_timing_paths -path_delay max -to $pins -unconstrained]]} {
        set path [lindex [find_timing_paths -path_delay max -to $pins -unconstrained] 0]
        if {[$path slack] < 1e30} {
            continue
        }
    }
    lappend unconstrained $endpoint
}
foreach endpoint $unconstrained {
    judge 0 "unconstrained endpoint $endpoint"
}
judge [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"

# ----------------------------------------------------------------------------
# Macros and cells
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$macro getPlacementStatus])"
    judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                 [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            judge 0 "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

set illegal [catch {check_placement -verbose} message]
judge [expr {!$illegal}] [expr {$illegal ? "cells not legally placed: $message" : "cells legally placed"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr loose
            }
        }
    }
}
judge [expr {$loose == 0}] "$loose supply pins off their supply net"

foreach supply {VDD VSS} {
    set broken [catch {check_power_grid -net $supply} message]
    judge [expr {!$broken}] [expr {$broken ? "$supply grid broken: $message" : "$supply grid connected"}]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$routed} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    foreach name [lrange $unrouted 0 19] {
        judge 0 "net $name has no wires"
    }
    judge [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets"

    foreach report_file $::env(ROUTE_DRC_REPORT) {
        if {![file readable $report_file]} {
            judge 0 "no router violation report at $report_file"
            continue
        }
        set file [open $report_file]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
        judge [expr {$violations == 0}] "$violations router violations in [file tail $report_file]"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Placement is judged on setup alone, since hold is repaired with the tree.
# A routed layout is judged on setup at the slow corner and on hold at the
# fast one, each in a session of its own. A miss passes while the pending
# list carries its key.
set pending {}
if {[file exists $::env(PENDING_FILE)]} {
    set file [open $::env(PENDING_FILE)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $file
}

set path_delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max"}]
set check      [dict get {max setup min hold} $path_delay]
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    set paths [find_timing_paths -path_delay $path_delay -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        judge 0 "$clock has no timed path"
        continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    set text [format "%s %s slack %.1f ps" $clock $check $slack]
    if {$slack < 0 && $::env(PENDING_KEY) in $pending} {
        puts "pass  $text, listed as $::env(PENDING_KEY)"
    } else {
        judge [expr {$slack >= 0}] $text
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "AUDIT FAIL  $failures failures"
    exit 1
}
puts "AUDIT PASS"
exit 0
