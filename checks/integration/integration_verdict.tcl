# ============================================================================
# integration_verdict.tcl
# Port slacks of the corner sessions and their verdict
# ============================================================================

set corners [lassign $argv folder]

set port_groups {
    adc_inputs    "ADC inputs"
    dac_outputs   "DAC outputs"
    frame_inputs  "frame inputs"
    frame_outputs "frame outputs"
    ahb_inputs    "AHB inputs"
    ahb_outputs   "AHB outputs"
}

set failures 0
set rows {}
set insertions {}

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc read_lines {name} {
    set channel [open $name r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

foreach corner $corners {
    set stem [file join $folder soc_top.$corner]

    if {![file exists $stem.status] || ![file exists $stem.log]} {
        fail "$corner: no timing session was run"
        continue
    }
    set status [string trim [lindex [read_lines $stem.status] 0]]
    set log [read_lines $stem.log]
    if {$status ne "0"} {
        fail "$corner: the timing session ended with exit $status"
    }
    foreach line $log {
        if {[regexp {^FAIL +(.*)$} $line -> text]} {
            fail "$corner: $text"
        } elseif {[regexp -nocase {\m(error|warning|fail)} $line]} {
            fail "$corner: timer said: $line"
        }
    }
    if {![file exists $stem.results]} {
        fail "$corner: the session wrote no results"
        continue
    }

    set seen {}
    set ended 0
    foreach line [read_lines $stem.results] {
        if {$ended} {
            fail "$corner: result after the end line: $line"
            continue
        }
        if {$line eq "end"} {
            set ended 1
            continue
        }
        if {[catch {dict size $line}] || [llength $line] % 2} {
            fail "$corner: unparsed result line: $line"
            continue
        }
        if {[dict exists $line insertion] && [dict exists $line early] && [dict exists $line late]
            && [string is double -strict [dict get $line early]]
            && [string is double -strict [dict get $line late]]} {
            dict set insertions $corner [list [dict get $line early] [dict get $line late]]
            continue
        }
        if {![dict exists $line group] || ![dict exists $port_groups [dict get $line group]]
            || ![dict exists $line ports] || ![dict exists $line setup] || ![dict exists $line hold]
            || ![dict exists $line unconstrained]} {
            fail "$corner: unparsed result line: $line"
            continue
        }
        set group [dict get $line group]
        if {$group in $seen} {
            fail "$corner: $group reported twice"
            continue
        }
        lappend seen $group
        set ports [dict get $line ports]
        if {![string is integer -strict $ports] || $ports == 0} {
            fail "$corner: $group holds no port"
        }
        foreach check {setup hold} {
            set slack [dict get $line $check]
            if {$slack eq ""} {
                fail "$corner: $group has no $check path"
            } elseif {![string is double -strict $slack]} {
                fail "$corner: $group $check slack is no number: $slack"
            } elseif {$slack < 0} {
                fail [format "%s: %s negative %s slack %.1f ps" $corner $group $check $slack]
            }
        }
        set unconstrained [dict get $line unconstrained]
        if {[llength $unconstrained]} {
            fail "$corner: $group has [llength $unconstrained] unconstrained port checks:\
                  [join [lrange $unconstrained 0 7] {, }]"
        }
        lappend rows [list $corner $group $ports [dict get $line setup] [dict get $line hold]]
    }
    if {!$ended} {
        fail "$corner: the results have no end line"
    }
    if {![dict exists $insertions $corner]} {
        fail "$corner: no hclk insertion in the results"
    }
    dict for {group label} $port_groups {
        if {$group ni $seen} {
            fail "$corner: no result for the $label"
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc slack_text {slack} {
    if {[string is double -strict $slack]} {
        return [format "%+.1f" $slack]
    }
    return "none"
}

puts ""
puts [format "%-7s %-15s %6s %10s %10s" Corner "Port group" Ports "Setup ps" "Hold ps"]
foreach row $rows {
    lassign $row corner group ports setup hold
    puts [format "%-7s %-15s %6s %10s %10s" $corner [dict get $port_groups $group] $ports \
              [slack_text $setup] [slack_text $hold]]
}
dict for {corner insertion} $insertions {
    puts [format "%-7s hclk insertion of the view, %.1f to %.1f ps" $corner {*}$insertion]
}
puts ""

if {$failures} {
    puts "FAIL  integration timing of the views at [join $corners {, }], $failures failed"
    exit 1
}
puts "PASS  integration timing of the views at [join $corners {, }],\
      [dict size $port_groups] port groups each"
exit 0
