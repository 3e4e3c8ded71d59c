# ============================================================================
# unit_cells.tcl
# Cell count and area of the netlist by unit
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# Units are the instances under each channel and under the top; the channel
# index is dropped so that a unit's line covers all channels.
set count       {}
set count_flop  {}
set count_macro {}
set total       {}
set vt_count    {}

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^channel\[\d+\]\.u_channel\.(u_[a-z0-9_]+)} $name -> unit]} {
        set unit "channel.$unit"
    } elseif {[regexp {^channel\[\d+\]\.u_channel\.} $name]} {
        set unit "channel"
    } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    } else {
        set unit "top"
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF|ASYNC)} [$master getName]]} {
        set kind flop
    }
    dict incr count $unit
    dict incr count_$kind $unit
    if {![dict exists $total $unit]} {
        dict set total $unit 0.0
    }
    dict set total $unit [expr {[dict get $total $unit] + $area}]
    set vt [lindex [split [$master getName] _] end]
    dict incr vt_count $vt
}

set out [open $::env(UNIT_REPORT) w]
set rule "=========================  ========  ========  ========  ============"
puts $out $rule
puts $out [format "%-25s  %8s  %8s  %8s  %12s" unit cells flops macros "area (um2)"]
puts $out $rule
set sum_cells 0
set sum_flops 0
set sum_macros 0
set sum_area 0.0
foreach unit [lsort [dict keys $count]] {
    set cells [dict get $count $unit]
    set flops 0
    set macros 0
    if {[dict exists $count_flop $unit]} { set flops [dict get $count_flop $unit] }
    if {[dict exists $count_macro $unit]} { set macros [dict get $count_macro $unit] }
    set area [dict get $total $unit]
    puts $out [format "%-25s  %8d  %8d  %8d  %12.1f" $unit $cells $flops $macros $area]
    incr sum_cells $cells
    incr sum_flops $flops
    incr sum_macros $macros
    set sum_area [expr {$sum_area + $area}]
}
puts $out [format "%-25s  %8d  %8d  %8d  %12.1f" total $sum_cells $sum_flops $sum_macros $sum_area]
puts $out $rule
puts $out ""
foreach vt [lsort [dict keys $vt_count]] {
    puts $out [format "Threshold %-4s %8d cells  %5.1f %%" $vt [dict get $vt_count $vt] [expr {100.0 * [dict get $vt_count $vt] / $sum_cells}]]
}
close $out
