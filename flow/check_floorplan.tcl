# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan plan
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

# ----------------------------------------------------------------------------
# Flow settings and layout
# ----------------------------------------------------------------------------

# The common settings, then the level's, which may override them
set settings {}
foreach file $::env(CONFIG_FILE) {
    set config [open $file]
    set text [string map [list "\\\n" " "] [read $config]]
    close $config
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name [regsub -all {\s+} $value " "]
        }
    }
}
foreach name {DDC_CLOCK_SOURCES DDC_SCAN_EXCLUDE} {
    set ::env($name) [dict get $settings $name]
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [expr {double([$block getDefUnits])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_width   [expr {[$die xMax] / $dbu}]
set die_height  [expr {[$die yMax] / $dbu}]
set core_left   [expr {[$core xMin] / $dbu}]
set core_right  [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]
set west_width  [dict get $settings DDC_LOGIC_WEST_WIDTH]
set pin_channel [dict get $settings DDC_PIN_CHANNEL]
set tolerance   0.01
set flush       0.05

set failures 0
proc judge {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc box_um {box} {
    set dbu $::dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

judge [expr {abs($die_width / $die_height - 2.0) < 0.005}] \
    [format "outline %.3f x %.3f um is 2:1" $die_width $die_height]

set macros {}
set cells_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cells_area [expr {$cells_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cells_area + $macro_area) / $core_area}]
set ceiling [expr {[dict get $settings DDC_UTILIZATION] + 0.10}]
judge [expr {$utilization <= $ceiling}] \
    [format "utilization %.1f %% within %.0f %%" [expr {100.0 * $utilization}] [expr {100.0 * $ceiling}]]

# ----------------------------------------------------------------------------
# Macro rows, pairs and pin channels
# ----------------------------------------------------------------------------

# Capture banks of the first half of the channels, rounded up, and FIR pairs
# of the first half, rounded down, stand in the south row.
set channels      $::env(CHANNELS)
set south_capture [expr {($channels + 1) / 2}]
set south_fir     [expr {$channels / 2}]
set fir_west      [dict get $settings DDC_FIR_WEST]
set fir_east      [dict get $settings DDC_FIR_EAST]

judge [expr {[llength $macros] == 10 * $channels}] "[llength $macros] macros for $channels channels"

set rows {south {} north {}}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    regexp {channel\[(\d+)\]} $name -> channel
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orientation [$inst getOrient]
    set fir [string match *u_history_* $name]
    judge [expr {$orientation in {R0 MY}}] "$name orientation $orientation"
    if {$channel < ($fir ? $south_fir : $south_capture)} {
        judge [expr {abs($y0 - $core_bottom) < $flush}] "$name flush with the south core edge"
        dict lappend rows south [list $x0 $x1 $orientation $name]
    } else {
        judge [expr {$y1 <= $core_top + $tolerance && $core_top - $y1 < $flush}] "$name flush with the north core edge"
        dict lappend rows north [list $x0 $x1 $orientation $name]
    }
    judge [expr {$x0 >= $core_left + $west_width - $tolerance}] [format "%s east of x = %.1f um" $name $west_width]
    if {$fir} {
        judge [expr {$x0 >= $core_left + $fir_west - 1.0 && $x1 <= $core_left + $fir_east + 1.0}] \
            [format "%s at x = %.1f to %.1f um, beside the FIR region" $name [expr {$x0 - $core_left}] [expr {$x1 - $core_left}]]
    }
}

# Each R0 macro's back abuts an MY macro, and every pin edge faces at least a
# pin channel of free space.
dict for {row members} $rows {
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $members $index] x0 x1 orientation name
        if {$index % 2 == 0} {
            judge [expr {$orientation eq "R0"}] "$name opens its $row pair as R0"
            if {$index > 0} {
                set west_gap [expr {$x0 - [lindex $members $index-1 1]}]
                judge [expr {$west_gap >= $pin_channel - $tolerance}] [format "%s pin channel %.2f um" $name $west_gap]
            }
        } else {
            lassign [lindex $members $index-1] pair_x0 pair_x1
            judge [expr {$orientation eq "MY" && abs($x0 - $pair_x1) < $tolerance}] "$name backs onto its pair as MY"
            if {$index + 1 < $count} {
                set east_edge [lindex $members $index+1 0]
            } else {
                set east_edge $core_right
            }
            set east_gap [expr {$east_edge - $x1}]
            judge [expr {$east_gap >= $pin_channel - $tolerance}] [format "%s pin channel %.2f um" $name $east_gap]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$cx1 > $mx0 - $halo_x + $tolerance && $cx0 < $mx1 + $halo_x - $tolerance &&
            $cy1 > $my0 - $halo_y + $tolerance && $cy0 < $my1 + $halo_y - $tolerance} {
            incr intruders
            break
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside macro halos"

set band_bottom $core_bottom
set band_top    $core_top
foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$my0 < $die_height / 2.0} {
        set band_bottom [expr {max($band_bottom, $my1)}]
    } else {
        set band_top [expr {min($band_top, $my0)}]
    }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signal routing up to [dict get $settings MAX_ROUTING_LAYER]"

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            if {$supply} {
                judge [expr {$layer eq "M7"}] "supply pin $name on $layer"
                continue
            }
            judge [expr {[[$box getTechLayer] getRoutingLevel] <= $top_level}] "$name on $layer"
            if {$name in {clk_core rst_core_n}} {
                judge [expr {$x0 < $tolerance && $y < $core_bottom + 5.0}] [format "%s at the southwest corner (%.2f, %.2f)" $name $x $y]
            } elseif {[string match adc_* $name] || [string match dac_* $name]} {
                judge [expr {$x0 < $tolerance && $y <= $die_height / 2.0}] [format "%s on the west edge, south half (y = %.2f)" $name $y]
            } elseif {[string match frame_* $name] || [string match ahb_* $name] || $name in {clk_div4_out hclk hresetn}} {
                judge [expr {$x1 > $die_width - $tolerance && $y > $band_bottom && $y < $band_top}] \
                    [format "%s on the east edge between the macro rows (y = %.2f)" $name $y]
            } elseif {[string match scan_* $name]} {
                judge [expr {$y1 > $die_height - $tolerance && $x < $core_left + $west_width}] \
                    [format "%s on the north edge west of the north row (x = %.2f)" $name $x]
            } else {
                judge 0 "$name has no planned side"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net, seen through buffers and inverters that repair inserts
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained {}
for {set chain 0} {$chain < 18} {incr chain} {
    set expected [expr {$chain < 16 ? "core" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set mixed 0
    set forbidden 0
    set end ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set end "fans out to [llength $loads] chain loads"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $chained [$item getId]]} {
            set end "loops"
            break
        }
        dict set chained [$item getId] $chain
        incr length
        set domain [clock_domain [$item findITerm CLK]]
        set group [expr {$domain eq "hclk" ? "hclk" : ($domain eq "" ? "none" : "core")}]
        if {$group ne $expected} {
            incr mixed
        }
        if {[scan_excluded [string map {\\ {}} [$item getName]]]} {
            incr forbidden
        }
        set net [[$item findITerm QN] getNet]
    }
    judge [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain ends at $end after $length flops"
    judge [expr {$mixed == 0}] "chain $chain holds only $expected flops ($mixed others)"
    judge [expr {$forbidden == 0}] "chain $chain holds no synchronizer first stage ($forbidden)"
}

set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getId]]} {
        incr loose
    }
}
judge [expr {$loose == 0}] "$loose scan flops off the chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FAIL  $failures failures"
    exit 1
}
puts "CHECK PASS"
exit 0
