# ============================================================================
# merge_clock_arc.tcl
# Forwarded clock arc merged into a Liberty view
# ============================================================================

lassign $argv view_file clock_out_file pin_name output_file

proc read_text {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

# Index just past the brace that closes the group opened at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [expr {$i + 1}]
                }
            }
        }
    }
    error "unbalanced group at $start"
}

proc pin_group {text pin_name file} {
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "$file has no pin $pin_name"
    }
    list $start [group_end $text $start]
}

set view      [read_text $view_file]
set clock_out [read_text $clock_out_file]

# ----------------------------------------------------------------------------
# Arcs of the forwarded clock
# ----------------------------------------------------------------------------

lassign [pin_group $clock_out $pin_name $clock_out_file] pin_start pin_end
set pin_text [string range $clock_out $pin_start [expr {$pin_end - 1}]]

set arcs {}
set position 0
while {[set at [string first "timing() \{" $pin_text $position]] >= 0} {
    set end [group_end $pin_text $at]
    set arc [string range $pin_text $at [expr {$end - 1}]]
    if {[string match "*timing_type : rising_edge;*" $arc]} {
        lappend arcs $arc
    }
    set position $end
}
if {![llength $arcs]} {
    error "$clock_out_file has no clock-to-output arc on $pin_name"
}

lassign [pin_group $view $pin_name $view_file] view_start view_end
if {[string first "timing()" [string range $view $view_start $view_end]] >= 0} {
    error "$view_file already has arcs on $pin_name"
}

# ----------------------------------------------------------------------------
# Table templates, renamed
# ----------------------------------------------------------------------------

# Both files number their templates from 1, so the ones that the arcs use are
# copied under a prefix of their own.
set templates {}
set renamed {}
foreach arc $arcs {
    foreach {match name} [regexp -all -inline {\((template_[0-9]+)\) \{} $arc] {
        if {$name in $templates} {
            continue
        }
        lappend templates $name
        set at [string first "lu_table_template($name)" $clock_out]
        if {$at < 0} {
            error "$clock_out_file has no template $name"
        }
        set definition [string range $clock_out $at [expr {[group_end $clock_out $at] - 1}]]
        append renamed "  [string map [list ($name) (clock_out_$name)] $definition]\n"
    }
}

set arc_text ""
foreach arc $arcs {
    foreach name $templates {
        set arc [string map [list ($name) (clock_out_$name)] $arc]
    }
    append arc_text "      $arc\n"
}

# ----------------------------------------------------------------------------
# Merged view
# ----------------------------------------------------------------------------

# Arcs go on the lines before the pin's closing brace, templates before the
# first type or cell group.
set line_start [expr {[string last "\n" $view [expr {$view_end - 1}]] + 1}]
set merged [string replace $view $line_start $line_start "$arc_text[string index $view $line_start]"]

set first_group [string length $merged]
foreach pattern {"\n  type (" "\n  cell ("} {
    set at [string first $pattern $merged]
    if {$at >= 0 && $at < $first_group} {
        set first_group $at
    }
}
set merged [string replace $merged $first_group $first_group "\n$renamed\n"]

set channel [open $output_file w]
puts -nonewline $channel $merged
close $channel

puts "merged [llength $arcs] arcs and [llength $templates] templates into $pin_name"
