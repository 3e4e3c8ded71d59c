# ============================================================================
# hold_cause.tcl
# Hold paths through the hold buffers at the fast corner
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set def_file    [setting DEF_FILE]
set mode        [setting MODE]
set output_dir  [setting OUTPUT_DIR]
set stage_lists [setting HOLD_STAGE_LISTS]
set stage_modes [setting HOLD_STAGE_MODES]
set last_stage  [setting HOLD_LAST_STAGE]
set repair_margin [setting HOLD_REPAIR_MARGIN]

read_corner fast
read_layout $def_file
read_mode $mode final
set parasitics [read_parasitics final]
file mkdir $output_dir

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

proc number {value {digits 1}} {
    if {$value eq ""} {
        return -
    }
    format "%.${digits}f" $value
}

# Midway between early and late, so that the derates do not count
proc mid_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20 || abs($early) > 1e20} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

# ----------------------------------------------------------------------------
# Stage that added each hold buffer
# ----------------------------------------------------------------------------

# A buffer belongs to the first stage whose list holds it. Buffers in no
# list were added after the last listed stage.
set first_stage [dict create]
set stage_order {}
foreach {stage list_file} $stage_lists {
    if {![file readable $list_file]} {
        puts "FAIL  no hold buffer list of stage $stage at $list_file"
        exit 2
    }
    lappend stage_order $stage
    set in [open $list_file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 2 || ![string match hold* [lindex $line 0]]} {
            puts "FAIL  unparsed line in $list_file: $line"
            exit 2
        }
        if {![dict exists $first_stage [lindex $line 0]]} {
            dict set first_stage [lindex $line 0] $stage
        }
    }
    close $in
}
lappend stage_order $last_stage
foreach stage $stage_order {
    if {![dict exists $stage_modes $stage]} {
        puts "FAIL  HOLD_STAGE_MODES names no mode for stage $stage"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Endpoints behind each hold buffer
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set buffers   {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend buffers $inst
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads past the chain of hold buffers that starts at inst
proc chain_loads {inst} {
    set loads {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [output_net $current]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# Timing endpoints reached from one load: the load itself at a register or
# memory, otherwise the endpoints of its fanout
set endpoint_objects [dict create]
set load_cache [dict create]
proc load_endpoints {load} {
    if {[dict exists $::load_cache $load]} {
        return [dict get $::load_cache $load]
    }
    set found {}
    if {[string match *dbBTerm* $load]} {
        set name [$load getName]
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $port] != 1} {
            puts "FAIL  no port $name"
            exit 2
        }
        dict set ::endpoint_objects $name $port
        lappend found $name
    } else {
        set master [[$load getInst] getMaster]
        set pin [sta::db_to_sta_pin $load]
        if {[$master isSequential] || [$master isBlock]} {
            set objects [list $pin]
        } else {
            set objects [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach object $objects {
            set name [plain_name $object]
            dict set ::endpoint_objects $name $object
            lappend found $name
        }
    }
    set found [lsort -unique $found]
    dict set ::load_cache $load $found
    return $found
}

set buffer_endpoints [dict create]
set buffer_stage     [dict create]
set buffer_area      [dict create]
set buffer_master    [dict create]
set endpoint_buffers [dict create]
foreach inst $buffers {
    set name [$inst getName]
    set stage $last_stage
    if {[dict exists $first_stage $name]} {
        set stage [dict get $first_stage $name]
    }
    set master [$inst getMaster]
    dict set buffer_stage  $name $stage
    dict set buffer_master $name [$master getName]
    dict set buffer_area   $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set ends {}
    foreach load [chain_loads $inst] {
        lappend ends {*}[load_endpoints $load]
    }
    set ends [lsort -unique $ends]
    dict set buffer_endpoints $name $ends
    foreach end $ends {
        dict lappend endpoint_buffers $end $name
    }
}

# ----------------------------------------------------------------------------
# Worst hold path at each endpoint
# ----------------------------------------------------------------------------

proc endpoint_kind {name object capture_pin} {
    if {[string first / $name] < 0} {
        return "output port"
    }
    set cell [get_cells -of_objects $object]
    set inst [$::block findInst [get_full_name $cell]]
    set pin [get_property $object lib_pin_name]
    if {[[$inst getMaster] isBlock]} {
        return "memory [get_property $cell ref_name]/[get_property $capture_pin lib_pin_name]"
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        return "clock gate enable"
    }
    if {$pin eq "SI"} {
        return "scan SI"
    }
    if {[string match *sync_stage* $name]} {
        return "synchronizer"
    }
    if {$pin eq "D"} {
        return "D"
    }
    return "other $pin"
}

proc register_clock_pin {cell clock_name} {
    set fallback ""
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        if {$fallback eq ""} {
            set fallback $pin
        }
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            return $pin
        }
    }
    return $fallback
}

# Clock path of a register, from a path that it captures
set clock_path_cache [dict create]
proc register_clock_path {cell} {
    set key [get_full_name $cell]
    if {[dict exists $::clock_path_cache $key]} {
        return [dict get $::clock_path_cache $key]
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend data_pins $pin
        }
    }
    set names {}
    if {[llength $data_pins]} {
        set ends [find_timing_paths -path_delay min -to $data_pins -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set target [[lindex $ends 0] target_clk_path]
            if {$target ne "NULL"} {
                set names [lreverse [lmap pin [$target pins] {plain_name $pin}]]
            }
        }
    }
    dict set ::clock_path_cache $key $names
    return $names
}

set rows {}
set untimed {}
set split_count 0
set mismatches 0
foreach endpoint [lsort [dict keys $endpoint_buffers]] {
    set object [dict get $endpoint_objects $endpoint]
    set ends [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend untimed $endpoint
        continue
    }
    set end [lindex $ends 0]

    set slack       [ps [$end slack]]
    set hold_time   [ps [$end margin]]
    set required    [ps [$end data_required_time]]
    set arrival     [ps [$end data_arrival_time]]
    set edge_time   [ps [$end target_clk_time]]
    set capture_at  [ps [$end target_clk_arrival]]
    set crpr        [expr {-[ps [$end check_crpr]]}]
    set uncertainty [expr {$required - $capture_at - $hold_time + $crpr}]
    set capture_clock [get_name [$end target_clk]]
    set launch_clock  none
    if {[$end source_clk] ne "NULL"} {
        set launch_clock [get_name [$end source_clk]]
    }

    # Hold buffers on the path and their cell delays
    set points [$end points]
    set buffer_delay 0.0
    set path_buffers 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set time [ps [$point arrival]]
        if {![$pin is_top_level_port] && $previous ne ""} {
            set cell_name [get_full_name [$pin instance]]
            if {[string match hold* $cell_name] && [get_property $pin direction] eq "output"} {
                set buffer_delay [expr {$buffer_delay + $time - $previous}]
                incr path_buffers
            }
        }
        set previous $time
    }

    # Clock pins of the pair, their paths and the last pin in common
    set target_path [$end target_clk_path]
    set capture_pin [$target_path pin]
    set capture_names [lreverse [lmap pin [$target_path pins] {plain_name $pin}]]
    set capture_objects [lreverse [$target_path pins]]
    set start_pin [[lindex $points 0] pin]
    set launch_pin ""
    set launch_names {}
    if {![$start_pin is_top_level_port]} {
        set launch_cell [$start_pin instance]
        set launch_pin [register_clock_pin $launch_cell $launch_clock]
        set launch_names [register_clock_path $launch_cell]
    }

    set skew ""
    set noncommon ""
    set ocv ""
    set data_delay ""
    set common_name ""
    set capture_mid [mid_arrival $capture_pin]
    if {$launch_pin ne "" && $capture_mid ne ""} {
        set launch_mid [mid_arrival $launch_pin]
        set launch_early [get_property $launch_pin arrival_min_rise]
        set common_mid 0.0
        set index 0
        foreach capture_name $capture_names launch_name $launch_names {
            if {$capture_name ne $launch_name} {
                break
            }
            set common_name $capture_name
            set common_mid [mid_arrival [lindex $capture_objects $index]]
            incr index
        }
        set skew       [expr {$capture_mid - $launch_mid}]
        set noncommon  [expr {$capture_mid + $launch_mid - 2.0 * $common_mid}]
        set capture_late [expr {$capture_at - $edge_time}]
        set ocv        [expr {$capture_late - $crpr - $launch_early - $skew}]
        set data_delay [expr {$arrival - $edge_time - $launch_early}]

        # The parts must give back the slack that the timer reports
        set rebuilt [expr {$data_delay - $skew - $ocv - $uncertainty - $hold_time}]
        incr split_count
        if {abs($rebuilt - $slack) > 0.5} {
            incr mismatches
        }
    }

    # Buffer shares, all and those of this mode's repair
    set share 0.0
    set mode_share 0.0
    foreach name [dict get $endpoint_buffers $endpoint] {
        set part [expr {1.0 / [llength [dict get $buffer_endpoints $name]]}]
        set share [expr {$share + $part}]
        if {[dict get $stage_modes [dict get $buffer_stage $name]] eq $mode} {
            set mode_share [expr {$mode_share + $part}]
        }
    }
    set kind [endpoint_kind $endpoint $object $capture_pin]
    if {[$start_pin is_top_level_port]} {
        set launch_clock "port"
    }
    set stages [lsort -unique [lmap name [dict get $endpoint_buffers $endpoint] {dict get $buffer_stage $name}]]
    lappend rows [dict create endpoint $endpoint kind $kind launch $launch_clock capture $capture_clock \
        stages $stages buffers [llength [dict get $endpoint_buffers $endpoint]] share $share \
        mode_share $mode_share path_buffers $path_buffers slack $slack data_delay $data_delay buffer_delay $buffer_delay skew $skew noncommon $noncommon \
        ocv $ocv crpr $crpr uncertainty $uncertainty hold $hold_time common $common_name \
        launch_pin [expr {$launch_pin eq "" ? "-" : [plain_name $launch_pin]}] capture_pin [plain_name $capture_pin]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set columns {endpoint kind launch capture stages buffers share mode_share path_buffers slack data_delay buffer_delay
             skew noncommon ocv crpr uncertainty hold launch_pin capture_pin common}
set out [open $output_dir/hold_endpoints.$mode.tsv w]
puts $out [join [linsert $columns 0 mode] \t]
set row_of [dict create]
foreach row $rows {
    dict set row_of [dict get $row endpoint] $row
    set values [list $mode]
    foreach column $columns {
        set value [dict get $row $column]
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [number $value 2]
        }
        if {$column eq "stages"} {
            set value [join $value ,]
        }
        lappend values [expr {$value eq "" ? "-" : $value}]
    }
    puts $out [join $values \t]
}
close $out

# Each buffer is shared equally by the endpoints behind it. Buffers go to
# the session of the mode that their stage repaired.
set out [open $output_dir/hold_buffers.$mode.tsv w]
puts $out [join {buffer cell area_um2 stage repair_mode weight launch capture kind} \t]
set category_buffers [dict create]
set category_area    [dict create]
set stage_category   [dict create]
set mode_buffers 0
foreach inst $buffers {
    set name  [$inst getName]
    set stage [dict get $buffer_stage $name]
    set repair_mode [dict get $stage_modes $stage]
    if {$repair_mode ne $mode} {
        continue
    }
    incr mode_buffers
    set ends [dict get $buffer_endpoints $name]
    set categories {}
    foreach end $ends {
        if {[dict exists $row_of $end]} {
            set row [dict get $row_of $end]
            lappend categories [list [dict get $row launch] [dict get $row capture] [dict get $row kind]]
        } else {
            lappend categories [list - - untimed]
        }
    }
    if {![llength $categories]} {
        set categories [list [list - - "no endpoint"]]
    }
    set weight [expr {1.0 / [llength $categories]}]
    set shares [dict create]
    foreach category $categories {
        dict set shares $category [expr {[value_or $shares $category 0.0] + $weight}]
    }
    dict for {category share} $shares {
        lassign $category launch capture kind
        puts $out [join [list $name [dict get $buffer_master $name] [format %.4f [dict get $buffer_area $name]] \
            $stage $repair_mode [format %.6f $share] $launch $capture $kind] \t]
        dict set category_buffers $category [expr {[value_or $category_buffers $category 0.0] + $share}]
        dict set category_area $category [expr {[value_or $category_area $category 0.0] \
            + $share * [dict get $buffer_area $name]}]
        set key [list $stage {*}$category]
        dict set stage_category $key [expr {[value_or $stage_category $key 0.0] + $share}]
    }
}
close $out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold buffers of [file tail $def_file], $mode mode, fast corner"
puts "Parasitics $parasitics"
puts "Arrivals are the mean of early and late; skew is capture minus launch;"
puts "OCV is what the early and late clock paths add beyond the skew, after"
puts "the common-path credit; slack = data - skew - OCV - uncertainty - hold."
puts ""

set stage_counts [dict create]
foreach inst $buffers {
    dict incr stage_counts [dict get $buffer_stage [$inst getName]]
}
puts [format "%-8s  %-6s  %8s  %9s" stage repair buffers "area um2"]
puts [string repeat - 38]
foreach stage $stage_order {
    set area 0.0
    foreach inst $buffers {
        if {[dict get $buffer_stage [$inst getName]] eq $stage} {
            set area [expr {$area + [dict get $buffer_area [$inst getName]]}]
        }
    }
    puts [format "%-8s  %-6s  %8d  %9.2f" $stage [dict get $stage_modes $stage] [value_or $stage_counts $stage 0] $area]
}
puts [string repeat - 38]
puts [format "%-8s  %-6s  %8d" all "" [llength $buffers]]
puts ""

# Endpoints whose buffers this mode's repair added
proc category_rows {} {
    set found [dict create]
    dict for {endpoint row} $::row_of {
        set modes [lsort -unique [lmap stage [dict get $row stages] {dict get $::stage_modes $stage}]]
        if {$::mode ni $modes} {
            continue
        }
        dict lappend found [list [dict get $row launch] [dict get $row capture] [dict get $row kind]] $row
    }
    return $found
}

set by_category [category_rows]
set ranked [lsort -real -decreasing -index 1 [lmap category [dict keys $category_buffers] \
    {list $category [dict get $category_buffers $category]}]]
puts "Categories of the $mode_buffers buffers added by $mode-mode repair (medians, ps)"
puts [format "%-9s %-9s %-31s %7s %9s %6s %6s %6s %6s %6s %6s %5s %5s %6s %6s %6s" \
    launch capture "endpoint kind" buffers endpoints short tight skew nonc ocv crpr unc hold data bufd slack]
puts [string repeat - 145]
foreach item $ranked {
    lassign $item category weight
    lassign $category launch capture kind
    set members {}
    if {[dict exists $by_category $category]} {
        set members [dict get $by_category $category]
    }
    set values {}
    foreach field {skew noncommon ocv crpr uncertainty hold data_delay buffer_delay slack} {
        set list {}
        foreach row $members {
            set value [dict get $row $field]
            if {$value ne ""} {
                lappend list $value
            }
        }
        if {$field eq "data_delay"} {
            set list {}
            foreach row $members {
                if {[dict get $row data_delay] ne ""} {
                    lappend list [expr {[dict get $row data_delay] - [dict get $row buffer_delay]}]
                }
            }
        }
        lappend values [number [median $list]]
    }
    set short 0
    set tight 0
    foreach row $members {
        set bare [expr {[dict get $row slack] - [dict get $row buffer_delay]}]
        incr short [expr {$bare < 0}]
        incr tight [expr {$bare < $::repair_margin}]
    }
    puts [format "%-9s %-9s %-31s %7.1f %9d %6d %6d %6s %6s %6s %6s %5s %5s %6s %6s %6s" \
        $launch $capture $kind $weight [llength $members] $short $tight {*}$values]
}
puts [string repeat - 145]
puts "data: data path delay without the hold buffers' cell delays; bufd: those cell delays"
puts "short, tight: endpoints whose slack without those delays is under 0 and under the ${repair_margin} ps repair margin"
puts ""

puts "Buffers by stage and category"
puts [format "%-8s %-9s %-9s %-31s %8s" stage launch capture "endpoint kind" buffers]
puts [string repeat - 69]
foreach key [lsort [dict keys $stage_category]] {
    lassign $key stage launch capture kind
    puts [format "%-8s %-9s %-9s %-31s %8.1f" $stage $launch $capture $kind [dict get $stage_category $key]]
}
puts [string repeat - 69]
puts ""

# ----------------------------------------------------------------------------
# Clock trees at this corner
# ----------------------------------------------------------------------------

set dividers [dict create]
foreach clock {clk_div2 clk_div4} {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat -trace_arcs all] {
            if {[get_property $start is_register_clock]} {
                dict set dividers [plain_name $start] 1
            }
        }
    }
}

# Memory clock pins are taken from the macros themselves, since the
# two-port memory is one register to the timer but has two clock pins.
proc add_sink {pin group} {
    set clock [lindex [lmap item [get_property $pin clocks] {get_name $item}] 0]
    set time [mid_arrival $pin]
    if {$clock eq "" || $time eq ""} {
        return
    }
    dict lappend ::sink_times [list $clock $group] $time
}

set sink_times [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            add_sink $pin "memory clock pins"
        }
    }
}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $dividers [plain_name $pin]]} {
        add_sink $pin dividers
    } else {
        add_sink $pin flops
    }
}

puts "Sink arrival by clock (ps, fast corner, mean of early and late)"
puts [format "%-9s %-18s %6s %7s %7s %7s %7s %6s" clock sinks count mean min max spread sd]
puts [string repeat - 74]
foreach key [lsort [dict keys $sink_times]] {
    lassign $key clock group
    set times [dict get $sink_times $key]
    set average [mean $times]
    set spread 0.0
    foreach time $times {
        set spread [expr {$spread + ($time - $average) ** 2}]
    }
    set deviation [expr {sqrt($spread / [llength $times])}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-9s %-18s %6d %7.1f %7.1f %7.1f %7.1f %6.1f" $clock $group [llength $times] \
        $average $low $high [expr {$high - $low}] $deviation]
}
puts [string repeat - 74]
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "HOLD  [llength $buffers] hold buffers, [dict size $endpoint_buffers] endpoints behind them,\
    [llength $rows] timed in $mode mode, $split_count of them launched by a register and split into parts"
set failures 0
# A buffer can feed a pin that has no hold check in this mode, such as a
# set or reset pin or logic behind a constant
if {[llength $untimed]} {
    puts "NOTE  [llength $untimed] endpoints behind hold buffers have no hold check in $mode mode:"
    foreach endpoint $untimed {
        puts "      $endpoint"
    }
}
if {$mismatches} {
    puts "FAIL  $mismatches endpoints whose parts do not add up to the reported slack within 0.5 ps"
    incr failures
}
verdict $failures "hold causes $mode fast"
