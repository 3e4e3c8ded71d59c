# ============================================================================
# equivalence_netlist.tcl
# Netlists and unit list for the equivalence check
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The routed design comes from its DEF, a synthesized one from Verilog
if {[info exists ::env(DEF_FILE)]} {
    read_def $::env(DEF_FILE)
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(VERILOG_FILE)
    link_design $::env(DESIGN_NAME)
}

# Taps, fillers and decaps have supply pins only and no timing view, so every
# master without a signal pin is left out of the netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

if {[info exists ::env(NETLIST_FILE)]} {
    write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare gates and flops stand in the layout only, with tied inputs and open
# outputs, so the copy for the equivalence check leaves them out. A spare
# cell whose output has a load was taken into the logic by a metal change
# and stays. Ties go in a later pass, once the cells they feed are gone.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}

proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getId] != [$inst getId]} {
                return 1
            }
        }
    }
    return 0
}

set removed 0
set touched {}
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $spares {
        if {[drives_load $inst]} {
            lappend kept $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
    set spares $kept
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "spare cells: $removed left out, [llength $spares] kept as logic"

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low and the layout drives it from the chains, so the
# copy for the equivalence check leaves these ports out; their nets stay.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_NO_SCAN_FILE)

# ----------------------------------------------------------------------------
# Units of the hierarchical netlist
# ----------------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Module name, port declarations in order, and the whole text
proc read_modules {text} {
    set modules {}
    foreach {whole name} [regexp -all -inline -line {^module ([^(\s]+)\(} $text] {
        set start [string first "module $name\(" $text]
        set end [string first "endmodule" $text $start]
        set body [string range $text $start [expr {$end + 8}]]
        set ports {}
        foreach {declaration direction width port} \
                [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;\s]+);} $body] {
            lappend ports "$direction $width $port"
        }
        dict set modules $name ports $ports
        dict set modules $name body $body
    }
    return $modules
}

if {[info exists ::env(HIER_FILE)]} {
    set design   $::env(DESIGN_NAME)
    set netlist  [read_modules [read_text $::env(HIER_FILE)]]
    set boxes    [read_modules [read_text $::env(BOX_FILE)]]

    # A module that synthesis built in several places is written as
    # variants (name$1), and one with several sets of parameters under a
    # name of its own. Each variant is matched to the box of the reference
    # with the same module and the same ports.
    set box_of {}
    dict for {variant fields} $netlist {
        if {$variant eq $design} {
            continue
        }
        regsub {\$[0-9]+$} $variant {} base
        regsub {__[0-9a-f]+$} $base {} module
        set found {}
        dict for {box box_fields} $boxes {
            regsub {__[0-9a-f]+$} $box {} box_module
            set same_ports [expr {[lsort [dict get $box_fields ports]] eq [lsort [dict get $fields ports]]}]
            if {$box_module eq $module && $same_ports} {
                lappend found $box
            }
        }
        if {[llength $found] != 1} {
            puts "Error: unit $variant matches [llength $found] boxes of the reference"
            exit 1
        }
        dict set box_of $variant [lindex $found 0]
    }

    # Top level with every unit as its box
    set lines {}
    foreach line [split [dict get $netlist $design body] "\n"] {
        if {[regexp {^(\s+)(\S+)(\s.*)$} $line -> indent cell rest] && [dict exists $box_of $cell]} {
            set line "$indent[dict get $box_of $cell]$rest"
        }
        lappend lines $line
    }
    write_text $::env(TOP_FILE) "[join $lines \n]\n"

    # One line per unit: file name, variant, box, module, clocks and held
    # ports, a dash for none
    set clock_ports    $::env(CLOCK_PORTS)
    set constant_ports $::env(CONSTANT_PORTS)
    set units {}
    dict for {variant box} $box_of {
        regsub {__[0-9a-f]+$} $box {} module
        set names {}
        foreach port [dict get $netlist $variant ports] {
            lappend names [lindex $port end]
        }
        set clocks {}
        foreach port $clock_ports {
            if {[lsearch -exact $names $port] >= 0} {
                lappend clocks $port
            }
        }
        set constants {}
        foreach port $constant_ports {
            if {[lsearch -exact $names $port] >= 0} {
                lappend constants $port
            }
        }
        if {[llength $clocks] == 0} {
            puts "Error: unit $variant has none of the clock ports $clock_ports"
            exit 1
        }
        if {[llength $constants] == 0} {
            lappend constants -
        }
        set file_name [string map {$ _v} $variant]
        lappend units "$file_name $variant $box $module [join $clocks ,] [join $constants ,]"
    }
    write_text $::env(UNIT_LIST) "[join $units \n]\n"
    puts "units: [dict size $box_of], boxes: [dict size $boxes]"
}
