# ============================================================================
# utilization.tcl
# Core utilization, outline size and aspect ratio
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set def_file [setting DEF_FILE]
set stage    [setting STAGE]

# The outline is rounded up to whole 2.16 um power-grid steps, and the taps
# are estimated before they are placed, so the floorplan lands a little
# under the target.
set target          63.0
set below_target    2.0
set above_target    0.5
set aspect_target   2.0
set aspect_tolerance 0.005

read_layout $def_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set area  {cells 0.0 taps 0.0 macros 0.0 decaps 0.0 fill 0.0}
set count {cells 0 taps 0 macros 0 decaps 0 fill 0}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[string match DECAP* $name]} {
        set kind decaps
    } elseif {[$master isFiller] || [string match FILLER* $name]} {
        set kind fill
    } else {
        set kind cells
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area   [expr {$core_width * $core_height}]

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization  [expr {100.0 * $used / $core_area}]
set die_aspect   [expr {$die_width / $die_height}]
set core_aspect  [expr {$core_width / $core_height}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts "Utilization of [file tail $def_file] at $stage"
puts ""
puts [format "%-10s  %8s  %12s  %8s" kind count "area (um2)" "of core"]
puts [string repeat - 44]
foreach kind {cells taps macros decaps fill} {
    set size [dict get $area $kind]
    puts [format "%-10s  %8d  %12.1f  %7.1f%%" $kind [dict get $count $kind] $size [expr {100.0 * $size / $core_area}]]
}
puts [string repeat - 44]
puts [format "%-10s  %8s  %12.1f  %7.1f%%" utilization "" $used $utilization]
puts ""
puts [format "%-10s  %9.3f x %8.3f um  aspect %.4f" die  $die_width  $die_height  $die_aspect]
puts [format "%-10s  %9.3f x %8.3f um  aspect %.4f" core $core_width $core_height $core_aspect]
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0

set aspect_ok [expr {abs($die_aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}]
puts [format "%-5s die aspect %.4f against %.1f:1 within %.1f%%" [expr {$aspect_ok ? "pass" : "FAIL"}] \
    $die_aspect $aspect_target [expr {100.0 * $aspect_tolerance}]]
incr failures [expr {!$aspect_ok}]

# Floorplan target only
if {$stage eq "floorplan"} {
    set low  [expr {$target - $below_target}]
    set high [expr {$target + $above_target}]
    set start_ok [expr {$utilization >= $low && $utilization <= $high}]
    puts [format "%-5s starting utilization %.1f%% within %.1f%% to %.1f%%" [expr {$start_ok ? "pass" : "FAIL"}] \
        $utilization $low $high]
    incr failures [expr {!$start_ok}]
}

verdict $failures [format "utilization %.1f%% at %s, die %.3f x %.3f um" $utilization $stage $die_width $die_height]
