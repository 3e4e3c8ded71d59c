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

proc unit_region {name patterns west south east north} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $south $east $north
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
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
