# ============================================================================
# regions.tcl
# Unit regions of the floorplan
# ============================================================================

# Each reset pin reaches logic under its 1 ns bound. Left free, the placer
# drew the register file 100 to 140 um west of the east pins and the core
# reset synchronizer up to 220 um east of the southwest pin, and
# the buffer chains alone then took 190 to 560 ps. Inclusive regions keep
# both units where the floorplan puts them, beside their pins; other cells
# may stand in the regions too.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set core   [$block getCoreArea]

proc unit_region {name patterns west south east north args} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $south $east $north
    foreach {box_west box_south box_east box_north} $args {
        odb::dbBox_create $region $box_west $box_south $box_east $box_north
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "regions.tcl: no cells match $patterns"
    }
    set dbu [expr {double([$block getDefUnits])}]
    puts [format "Region %s: %d cells in %.2f to %.2f by %.2f to %.2f um" $name $members \
        [expr {$west / $dbu}] [expr {$east / $dbu}] [expr {$south / $dbu}] [expr {$north / $dbu}]]
}

# Register file: east band between the macro rows, clear of the port strip
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
unit_region regs_east {u_regs.*} \
    [expr {[$core xMin] + int($::env(DDC_REGS_WEST) * $dbu)}] [expr {$band_bottom + 2 * $dbu}] \
    [expr {[$core xMax] - int($::env(DDC_PORT_STRIP) * $dbu)}] [expr {$band_top - 2 * $dbu}]

# Core reset synchronizer and dividers: at the clock and reset pins in the
# southwest corner, but clear of the south rows beside the pin, where the
# clock tree stage puts the divider path. Packed into those rows with the
# rest of the clock generator, the divider path's wires grew to 5 to 7 fF
# each and the divided trees started 64 ps later. The time base stays free,
# since its counts fan out to every channel.
unit_region clkgen_corner {u_clkgen.u_reset_sync.* u_clkgen.divider2* u_clkgen.divider4* u_clkgen.dividers_*} \
    [expr {[$core xMin] + int($::env(DDC_CLKGEN_OFFSET) * $dbu)}] \
    [expr {[$core yMin] + int($::env(DDC_CLKGEN_OFFSET) * $dbu)}] \
    [expr {[$core xMin] + int(($::env(DDC_CLKGEN_OFFSET) + $::env(DDC_CLKGEN_SIZE)) * $dbu)}] \
    [expr {[$core yMin] + int(($::env(DDC_CLKGEN_OFFSET) + $::env(DDC_CLKGEN_SIZE)) * $dbu)}]

# Tone bank: each channel's phase accumulator, tone CORDIC and mixer CORDIC
# in one row of the west band, channel 0 southmost, beside the converter
# pins. Left free, the placer drew the tone CORDICs toward the configuration
# registers by the east pins, 150 to 250 um from the DAC registers.
if {[info exists ::env(DDC_TONE_BANK_WIDTH)] && [info exists ::env(DDC_TONE_BANK_ROWS)]} {
    source [file join [file dirname [info script]] macro_rows.tcl]
    set channels  [dict get [macro_row_plan $block] channels]
    set bank_east [expr {[$core xMin] + int($::env(DDC_TONE_BANK_WIDTH) * $dbu)}]
    set row_pitch [expr {([$core yMax] - [$core yMin]) / $channels}]
    set corner_edge [expr {[$core xMin] + int(($::env(DDC_CLKGEN_OFFSET) + $::env(DDC_CLKGEN_SIZE) + 1.0) * $dbu)}]
    for {set channel 0} {$channel < $channels} {incr channel} {
        set prefix "channel\\\[$channel\\\].u_channel"
        set south [expr {[$core yMin] + $channel * $row_pitch}]
        set north [expr {[$core yMin] + ($channel + 1) * $row_pitch}]
        set boxes [list [$core xMin] $south $bank_east $north]

        # Channel 0 leaves the corner region to the clock generator
        if {$channel == 0} {
            set corner_top [expr {[$core yMin] + ($corner_edge - [$core xMin])}]
            set boxes [list [$core xMin] $corner_top $bank_east $north $corner_edge $south $bank_east $corner_top]
        }
        unit_region tone_bank_$channel [list $prefix.u_phase_acc.* $prefix.u_tone_cordic.* $prefix.u_mixer_cordic.*] \
            {*}$boxes
    }
}

# Tone bank as one region over the west band, the channels free inside it
if {[info exists ::env(DDC_TONE_BANK_WIDTH)] && ![info exists ::env(DDC_TONE_BANK_ROWS)]} {
    set bank_east   [expr {[$core xMin] + int($::env(DDC_TONE_BANK_WIDTH) * $dbu)}]
    set corner_edge [expr {[$core xMin] + int(($::env(DDC_CLKGEN_OFFSET) + $::env(DDC_CLKGEN_SIZE) + 1.0) * $dbu)}]
    set corner_top  [expr {[$core yMin] + ($corner_edge - [$core xMin])}]
    unit_region tone_bank $::env(DDC_TONE_BANK_CELLS) \
        [$core xMin] $corner_top $bank_east [$core yMax] \
        $corner_edge [$core yMin] $bank_east $corner_top
}
