# ============================================================================
# outline.tcl
# Die and core sized from the synthesized area
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] macro_rows.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]

set utilization  $::env(DDC_UTILIZATION)
set margin       $::env(DDC_DIE_MARGIN)
set west_width   $::env(DDC_LOGIC_WEST_WIDTH)
set tap_distance $::env(DDC_TAP_DISTANCE)

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

set cell_area    0.0
set scan_growth  0.0
set macro_area   0.0
set macro_count  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area  [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# Spare groups count at every grid point of the core, those that the macros
# later displace included
set spare_group 0.0
if {[info exists ::env(DDC_SPARE_PITCH_X)]} {
    set masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] 1 {*}[spare_mix]]
    foreach {name count} $masters {
        set master [$db findMaster $name]
        set spare_group [expr {$spare_group + $count * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}

# ----------------------------------------------------------------------------
# Core from area and macro row length
# ----------------------------------------------------------------------------

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / $dbu / $dbu}]
set row_height 0.27
set grid       2.16

set row_length [tcl::mathfunc::max {*}[dict values [dict get [macro_row_plan $block] lengths]]]
set min_width  [expr {$west_width + $row_length}]

# Taps depend on the core, so the size is found twice
set tap_total   0.0
set spare_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set need [expr {($cell_area + $scan_growth + $macro_area + $tap_total + $spare_total) / $utilization}]
    set height_by_area  [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $need)) / 4.0}]
    set height_by_width [expr {($min_width - 2.0 * $margin) / 2.0}]
    set core_height [expr {ceil(max($height_by_area, $height_by_width) / $grid) * $grid}]
    set core_width  [expr {2.0 * $core_height + 2.0 * $margin}]
    set rows        [expr {round($core_height / $row_height)}]
    set tap_total   [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
    if {$spare_group > 0.0} {
        set points [llength [spare_sites 0 0 [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}] \
            [expr {round($::env(DDC_SPARE_PITCH_X) * $dbu)}] [expr {round($::env(DDC_SPARE_PITCH_Y) * $dbu)}]]]
        set spare_total [expr {$points * $spare_group}]
    }
}

# A level whose outline is fixed keeps it, and the derivation is only shown
# beside it
set derived [format "%.3f x %.3f um" [expr {$core_width + 2.0 * $margin}] [expr {$core_height + 2.0 * $margin}]]
if {[info exists ::env(DDC_DIE_SIZE)]} {
    lassign $::env(DDC_DIE_SIZE) fixed_width fixed_height
    set core_width  [expr {$fixed_width - 2.0 * $margin}]
    set core_height [expr {$fixed_height - 2.0 * $margin}]
}

set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area  [expr {$core_width * $core_height}]
set used       [expr {$cell_area + $scan_growth + $macro_area + $tap_total + $spare_total}]

puts "Outline derivation"
puts [format "  cells            %10.1f um2" $cell_area]
puts [format "  scan growth      %10.1f um2" $scan_growth]
puts [format "  taps             %10.1f um2" $tap_total]
if {$spare_total > 0.0} {
    puts [format "  spare groups     %10.1f um2" $spare_total]
}
puts [format "  macros           %10.1f um2  (%d)" $macro_area $macro_count]
puts [format "  core needed      %10.1f um2  at %.0f%%" $need [expr {100.0 * $utilization}]]
puts [format "  longest row      %10.2f um   from x = %.1f um" $row_length $west_width]
puts [format "  core             %10.3f x %.3f um" $core_width $core_height]
puts [format "  die              %10.3f x %.3f um" $die_width $die_height]
if {[info exists ::env(DDC_DIE_SIZE)]} {
    puts "  derived die      $derived, the fixed outline stands"
}
puts [format "  utilization      %10.1f %%" [expr {100.0 * $used / $core_area}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
