# ============================================================================
# slvt_share.tcl
# SLVT cells as a share of standard cells
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set def_file [setting DEF_FILE]
set limit    35.0

read_layout $def_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------

set count   {R 0 L 0 SL 0 other 0}
set area    {R 0.0 L 0.0 SL 0.0 other 0.0}
set skipped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped
        continue
    }
    set vt other
    regexp {_(R|L|SL)$} $name -> vt
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set cells      [tcl::mathop::+ {*}[dict values $count]]
set cells_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
    puts "FAIL  no standard cells in $def_file"
    exit 1
}

puts "Threshold share of [file tail $def_file], $skipped macros, taps, fill and decaps left out"
puts ""
puts [format "%-10s  %8s  %8s  %12s  %8s" threshold cells share "area (um2)" share]
puts [string repeat - 54]
foreach vt {R L SL other} {
    set number [dict get $count $vt]
    set size   [dict get $area $vt]
    puts [format "%-10s  %8d  %7.1f%%  %12.1f  %7.1f%%" $vt $number \
        [expr {100.0 * $number / $cells}] $size [expr {100.0 * $size / $cells_area}]]
}
puts [string repeat - 54]
puts [format "%-10s  %8d  %8s  %12.1f" total $cells "" $cells_area]
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * [dict get $count SL] / $cells}]
set failures [expr {$share > $limit}]
verdict $failures [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
