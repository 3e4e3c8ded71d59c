# ============================================================================
# pins_from_def.tcl
# Pins placed as in the base level's DEF
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Pin name, layer, box and status from the PINS section, signal pins only;
# the supply pins come from the power grid. The database calls a DEF pin's
# FIXED status FIRM.
proc base_def_pins {path} {
    set pins [dict create]
    set file [open $path]
    set in_section 0
    while {[gets $file line] >= 0} {
        if {!$in_section} {
            set in_section [regexp {^PINS } $line]
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set use SIGNAL
        }
        regexp {\+ USE (\S+)} $line -> use
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set shape [list $layer $x0 $y0 $x1 $y1]
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {$orient ne "N"} {
                close $file
                error "pin $name has orientation $orient, which this script does not turn"
            }
            if {$use eq "SIGNAL"} {
                dict set pins $name [list {*}$shape $x $y [string map {FIXED FIRM} $status]]
            }
        }
    }
    close $file
    if {!$in_section} {
        error "no PINS section in $path"
    }
    return $pins
}

set pins [base_def_pins $::env(DDC_BASE_DEF)]

# ----------------------------------------------------------------------------
# Before the pin placer: every signal pin fixed where the base level has it
# ----------------------------------------------------------------------------

if {![info exists ::ddc_pins_placed]} {
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "port $name has no pin in $::env(DDC_BASE_DEF)"
        }
        lassign [dict get $pins $name] layer x0 y0 x1 y1 x y status
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    if {$placed != [dict size $pins]} {
        error "$placed ports placed, but the base DEF has [dict size $pins] signal pins"
    }
    puts "pins from the base DEF: $placed"
    set ::ddc_pins_placed 1
    return
}

# ----------------------------------------------------------------------------
# After the pin placer: the base level's placement status again
# ----------------------------------------------------------------------------

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [dict get $pins [$bterm getName]] layer x0 y0 x1 y1 x y status
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    if {[$box xMin] != $x + $x0 || [$box yMin] != $y + $y0 || [$box xMax] != $x + $x1 || [$box yMax] != $y + $y1} {
        incr moved
    }
    $bpin setPlacementStatus $status
}
if {$moved} {
    error "the pin placer moved $moved pins from their place in the base DEF"
}
puts "pins checked against the base DEF: none moved"
