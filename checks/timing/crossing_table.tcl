# ============================================================================
# crossing_table.tcl
# Crossings between clk_core, clk_div2 and clk_div4
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set def_file   [setting DEF_FILE]
set stage      [setting STAGE]
set mode       [setting MODE func]
set corner     [setting CORNER]
set data_dir   [setting CHECK_DIR]
set table_file [setting CROSSING_TABLE none]

set clocks {clk_core clk_div2 clk_div4}
set side   [dict get {slow max fast min} $corner]
set check  [dict get {max setup min hold} $side]

read_corner $corner
read_layout $def_file
read_mode $mode $stage
set parasitics [read_parasitics $stage]

# ----------------------------------------------------------------------------
# Endpoints by clock pair
# ----------------------------------------------------------------------------

# Bank name without bit index
proc endpoint_group {pin_name} {
    set slash [string last / $pin_name]
    if {$slash >= 0} {
        set name [string range $pin_name 0 $slash-1]
    } else {
        set name $pin_name
    }
    regsub {\$.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

# Worst slack by endpoint
proc measure_endpoints {} {
    set found {}
    foreach launch $::clocks {
        foreach capture $::clocks {
            if {$launch eq $capture} {
                continue
            }
            set ends [find_timing_paths -path_delay $::side \
                -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9]
            foreach end $ends {
                set pin [plain_name [$end pin]]
                dict set found [list $launch $capture $pin] [format %.2f [sta::time_sta_ui [$end slack]]]
            }
        }
    }
    return $found
}

set endpoints [measure_endpoints]

# ----------------------------------------------------------------------------
# Exceptions on crossing paths
# ----------------------------------------------------------------------------

# Exception as unset arguments
proc unset_arguments {command arguments} {
    set kept {}
    set keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-setup -hold -rise -fall}} {
            lappend kept $word
        } elseif {$word in $keys} {
            lappend kept $word [lindex $arguments [incr index]]
        } elseif {$word in {-comment}} {
            incr index
        }
    }
    if {$command eq "set_max_delay" && "-setup" ni $kept} {
        lappend kept -setup
    }
    if {$command eq "set_min_delay" && "-hold" ni $kept} {
        lappend kept -hold
    }
    return $kept
}

proc describe {command arguments} {
    set text $command
    foreach word $arguments {
        if {[string match _*_p_* $word] || [llength $word] > 1} {
            set names {}
            foreach object $word {
                if {[catch {lappend names [plain_name $object]}]} {
                    lappend names $object
                }
            }
            set word [lrange $names 0 1]
            if {[llength $names] > 2} {
                lappend word "and [expr {[llength $names] - 2}] more"
            }
            set word "{[join $word " "]}"
        }
        append text " " $word
    }
    return $text
}

# OpenSTA reads each caller's command line as a list to find the SDC line,
# so the commands are run from lists.
proc remove_exception {exception} {
    lassign $exception command arguments
    uplevel #0 [linsert [unset_arguments $command $arguments] 0 unset_path_exceptions]
}

proc restore_exception {exception} {
    lassign $exception command arguments
    uplevel #0 [linsert $arguments 0 ::session_original_$command]
}

# Crossings without the exceptions
set exceptions $recorded_exceptions
foreach exception $exceptions {
    remove_exception $exception
}
set covering {}
if {[llength $exceptions] && [measure_endpoints] ne $endpoints} {
    foreach exception $exceptions {
        restore_exception $exception
    }

    # Exceptions one at a time
    set previous $endpoints
    foreach exception $exceptions {
        lassign $exception command arguments
        remove_exception $exception
        set now [measure_endpoints]
        if {$now ne $previous} {
            lappend covering [describe $command $arguments]
        }
        set previous $now
    }
}

# A worse path at the same endpoint can hide an exception from the
# comparison above, so one between registers of two of these clocks fails
# as well.
proc object_clocks {object} {
    if {![catch {get_name [get_clocks $object]} name]} {
        return $name
    }
    set pins {}
    if {![catch {get_cells $object} cells] && [llength $cells]} {
        set pins [get_pins -of_objects $cells]
    } elseif {![catch {get_pins $object} found] && [llength $found]} {
        set pins [get_pins -of_objects [get_cells -of_objects $found]]
    }
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            foreach item [get_property $pin clocks] {
                lappend names [get_name $item]
            }
        }
    }
    lsort -unique $names
}

proc side_clocks {arguments keys} {
    set names {}
    set named 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] in $keys} {
            set named 1
            foreach object [lindex $arguments [incr index]] {
                lappend names {*}[object_clocks $object]
            }
        }
    }
    if {!$named} {
        return $::clocks
    }
    lsort -unique $names
}

foreach exception $exceptions {
    lassign $exception command arguments
    set text [describe $command $arguments]
    if {$text in $covering} {
        continue
    }
    set launches [side_clocks $arguments {-from -rise_from -fall_from}]
    set aimed 0
    foreach name $launches {
        if {$name in $clocks} {
            set aimed 1
        }
    }
    if {!$aimed} {
        continue
    }
    set captures [side_clocks $arguments {-to -rise_to -fall_to}]
    foreach launch $launches {
        foreach capture $captures {
            if {$launch ne $capture && $launch in $clocks && $capture in $clocks && $text ni $covering} {
                lappend covering $text
            }
        }
    }
}

set grouped {}
foreach arguments $recorded_groups {
    foreach word $arguments {
        foreach object $word {
            if {![catch {get_name $object} name] && $name in $clocks} {
                lappend grouped [describe set_clock_groups $arguments]
                break
            }
        }
    }
}
set grouped [lsort -unique $grouped]

# ----------------------------------------------------------------------------
# Groups of this corner
# ----------------------------------------------------------------------------

# Worst slack by group
set groups {}
dict for {key slack} $endpoints {
    lassign $key launch capture pin
    set group_key [list $launch $capture [endpoint_group $pin]]
    if {[dict exists $groups $group_key]} {
        lassign [dict get $groups $group_key] count worst
        dict set groups $group_key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $group_key [list 1 $slack]
    }
}

file mkdir $data_dir
set data_file $data_dir/crossings.$mode.$corner.tsv
set stream [open $data_file w]
puts $stream "# def $def_file [file mtime $def_file] stage $stage mode $mode"
dict for {group_key value} $groups {
    puts $stream [join [concat $group_key $value] \t]
}
close $stream

puts "Crossings of [file tail $def_file] at $stage, $mode mode, $corner corner, $check"
puts "Clocks [expr {[tree_built $stage] ? "propagated" : "ideal"}], parasitics $parasitics"
puts ""
puts [format "%-9s  %-9s  %9s  %11s  %s" launch capture endpoints "worst (ps)" group]
puts [string repeat - 100]
foreach group_key [lsort [dict keys $groups]] {
    lassign $group_key launch capture group
    lassign [dict get $groups $group_key] count worst
    puts [format "%-9s  %-9s  %9d  %11.1f  %s" $launch $capture $count $worst $group]
}
puts [string repeat - 100]
puts "[dict size $groups] groups, [dict size $endpoints] endpoints"
puts ""

set failures 0
proc judge {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    incr ::failures [expr {!$ok}]
}

judge [expr {[dict size $endpoints] > 0}] "crossing endpoints found"
set negative 0
dict for {group_key value} $groups {
    if {[lindex $value 1] < 0} {
        incr negative
    }
}
judge [expr {$negative == 0}] "$negative groups with negative $check slack"
judge [expr {[llength $covering] == 0}] "[llength $covering] exceptions cover crossing paths"
foreach text $covering {
    puts "      $text"
}
judge [expr {[llength $grouped] == 0}] "[llength $grouped] clock groups name these clocks"
foreach text $grouped {
    puts "      $text"
}

# ----------------------------------------------------------------------------
# Table of both corners
# ----------------------------------------------------------------------------

proc read_data {file} {
    set rows {}
    set stream [open $file]
    set header [gets $stream]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] launch capture group count worst
        dict set rows [list $launch $capture $group] [list $count $worst]
    }
    close $stream
    list $header $rows
}

if {$table_file ne "none"} {
    set header "# def $def_file [file mtime $def_file] stage $stage mode $mode"
    set corner_rows {}
    foreach other {slow fast} {
        set file $data_dir/crossings.$mode.$other.tsv
        if {![file readable $file]} {
            judge 0 "no $other corner data in $file"
            dict set corner_rows $other {}
            continue
        }
        lassign [read_data $file] other_header rows
        judge [expr {$other_header eq $header}] "$other corner data is of this layout and mode"
        dict set corner_rows $other $rows
    }

    set setup_rows [dict get $corner_rows slow]
    set hold_rows  [dict get $corner_rows fast]
    set keys [lsort -unique [concat [dict keys $setup_rows] [dict keys $hold_rows]]]

    set lines {}
    set unpaired 0
    foreach group_key $keys {
        lassign $group_key launch capture group
        set count ""
        set setup "none"
        set hold  "none"
        if {[dict exists $setup_rows $group_key]} {
            lassign [dict get $setup_rows $group_key] count setup
            set setup [format %.1f $setup]
        }
        if {[dict exists $hold_rows $group_key]} {
            lassign [dict get $hold_rows $group_key] hold_count hold
            set hold [format %.1f $hold]
            if {$count eq ""} {
                set count $hold_count
            }
        }
        if {$setup eq "none" || $hold eq "none"} {
            incr unpaired
        }
        lappend lines [list $launch $capture $group $count $setup $hold]
    }
    judge [expr {$unpaired == 0}] "$unpaired groups timed at one corner only"
    set negative 0
    foreach line $lines {
        lassign $line launch capture group count setup hold
        if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
            incr negative
        }
    }
    judge [expr {$negative == 0}] "$negative groups with negative slack at either corner"

    set titles {Launch Capture "Endpoint group" Endpoints "Setup SS (ps)" "Hold FF (ps)"}
    set widths {}
    foreach title $titles {
        lappend widths [string length $title]
    }
    foreach line $lines {
        set column 0
        foreach cell $line {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    proc table_line {cells widths} {
        set text {}
        foreach cell $cells width $widths {
            lappend text [format "%-${width}s" $cell]
        }
        string trimright [join $text "  "]
    }

    set stream [open $table_file w]
    puts $stream "The table lists every endpoint group between clk_core, clk_div2 and clk_div4"
    puts $stream "in $mode mode at $stage, with the worst setup slack at the SS corner and"
    puts $stream "the worst hold slack at the FF corner."
    puts $stream ""
    puts $stream $rule
    puts $stream [table_line $titles $widths]
    puts $stream $rule
    foreach line $lines {
        puts $stream [table_line $line $widths]
    }
    puts $stream $rule
    close $stream
    puts "      table of [llength $lines] groups written to $table_file"
}

verdict $failures "crossings $mode $corner at $stage"
