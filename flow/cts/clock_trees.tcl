# ============================================================================
# clock_trees.tcl
# Planned clock trees from the clk_core pin
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

set block        [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_SL
set tap_buffer   BUFx6f_ASAP7_75t_SL
set ::delay_buffer BUFx6f_ASAP7_75t_L
set tree_buffers [list BUFx8_ASAP7_75t_SL $clock_buffer BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
set tree_skew    30
if {[info exists ::env(DDC_TREE_SKEW)]} {
    set tree_skew $::env(DDC_TREE_SKEW)
}

# Sink clusters of the level, where it sets them; the tree builder's own
# choice otherwise
set cluster_args {}
if {[info exists ::env(DDC_SINK_CLUSTER_SIZE)]} {
    set cluster_args [list -sink_clustering_size $::env(DDC_SINK_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(DDC_SINK_CLUSTER_DIAMETER)]
}

proc driving_inst {iterm} {
    [[$iterm getNet] getFirstOutput] getInst
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDefUnits])}
}

# ----------------------------------------------------------------------------
# Divider cluster at the clock pin
# ----------------------------------------------------------------------------

# Each mux's divided input traced back to its divider, which comes first in
# the cluster with its next-state logic
set clock_muxes   {}
set divider_flops {}
set cluster       {}
foreach name {u_clkgen.u_mux_div2.u_cell u_clkgen.u_mux_div4.u_cell} {
    set mux [$block findInst $name]
    lappend clock_muxes $mux
    set path [list $mux]
    set inst [driving_inst [$mux findITerm B1]]
    while {![[$inst getMaster] isSequential]} {
        set path [linsert $path 0 $inst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set inst [driving_inst [lindex $inputs 0]]
    }
    lappend divider_flops $inst
    lappend cluster $inst [driving_inst [$inst findITerm D]] {*}$path
}

# One row along the south core edge, east of the pin
set pin_box  [[$block findBTerm clk_core] getBBox]
set core_box [$block getCoreArea]
set x [expr {[$core_box xMin] + 1000}]
set y [expr {max([$core_box yMin], [$pin_box yMin] - 1000)}]
foreach inst $cluster {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + 300}]
}
detailed_placement

# The divider path sets how late the divided trees start, so its cells take
# the fastest threshold and the weak inverters ahead of the muxes grow.
foreach inst $cluster {
    set master [[$inst getMaster] getName]
    regsub {^INVxp33} $master INVx3 master
    regsub {^SDFHx1} $master SDFHx2 master
    regsub {^DFFHQNx1} $master DFFHQNx2 master
    regsub {_[A-Z]+$} $master _SL master
    replace_cell [get_cells [$inst getName]] $master
}

# Scan and other loads outside the cluster, of the dividers and of every
# cell between them and the muxes, get their own buffer, so that the divider
# path drives only its own cluster. With the clock generator in its region,
# the time base stood beside the divider path and loaded the inverter ahead
# of the clk_div4 mux with 16 fF, which made the divided trees 45 ps later.
foreach inst $cluster {
    if {$inst in $clock_muxes} {
        continue
    }
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set far_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $cluster} {
            lappend far_pins [sta_pin $iterm]
        }
    }
    if {[llength $far_pins]} {
        lassign [$inst getLocation] inst_x inst_y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $far_pins \
            -location [list [microns $inst_x] [expr {[microns $inst_y] + 0.3}]] \
            -buffer_name divider_fanout -net_name divider_fanout
    }
}

# ----------------------------------------------------------------------------
# Root tap and root buffer
# ----------------------------------------------------------------------------

# The dividers hang on a tap at the pin, outside the balancing of the
# clk_core tree.
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set tap_pins [lmap flop $divider_flops {sta_pin [$flop findITerm CLK]}]
set tap [insert_buffer -buffer_cell $tap_buffer -load_pins $tap_pins \
    -location [list [expr {$pin_x + 1.0}] $pin_y] -buffer_name clk_core_tap -net_name clk_core_tap]

# The bypass inputs of the muxes get a tap of their own, padded below to the
# divider path, so that shift mode sees the divided trees where func does.
set bypass_pins [lmap mux $clock_muxes {sta_pin [$mux findITerm A1]}]
set bypass [insert_buffer -buffer_cell $tap_buffer -load_pins $bypass_pins \
    -location [list [expr {$pin_x + 1.0}] [expr {$pin_y + 0.27}]] -buffer_name clk_core_bypass -net_name clk_core_bypass]

set root_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ni [list [get_full_name $tap] [get_full_name $bypass]]} {
        lappend root_pins [sta_pin $iterm]
    }
}
set root [insert_buffer -buffer_cell $clock_buffer -load_pins $root_pins \
    -location [list [expr {$pin_x + 2.0}] $pin_y] -buffer_name clk_core_root -net_name clk_core_root]

set tap_inst    [$block findInst [get_full_name $tap]]
set bypass_inst [$block findInst [get_full_name $bypass]]
set root_inst   [$block findInst [get_full_name $root]]
puts "Root tap [$tap_inst getName], bypass tap [$bypass_inst getName], root [$root_inst getName]\
    with [llength $root_pins] loads"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Gated trees first, so that the trees above them see the delay behind each
# gate and reach the gate that much earlier.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -root_buf $clock_buffer \
    -max_skew $tree_skew -apply_ndr none {*}$cluster_args

set root_nets [list [[output_net $root_inst] getName]]
foreach mux $clock_muxes {
    lappend root_nets [[output_net $mux] getName]
}
lappend root_nets hclk
clock_tree_synthesis -clk_nets $root_nets -buf_list $tree_buffers -root_buf $clock_buffer \
    -max_skew $tree_skew -apply_ndr none {*}$cluster_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tap_sinks [lmap flop $divider_flops {$flop getName}]
report_clock_arrivals "after the trees"

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Nets from a tree root down to the last buffers ahead of registers,
# gates and macros
proc trunk_nets {root_inst} {
    set found {}
    set queue [list [output_net $root_inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend next [output_net [$iterm getInst]]
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend found $net
            lappend queue {*}$next
        }
    }
    return $found
}

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_roots [dict create clk_core $root_inst clk_div2 [lindex $clock_muxes 0] clk_div4 [lindex $clock_muxes 1]]
set trunk_clocks clk_div4
if {[info exists ::env(DDC_TRUNK_CLOCKS)]} {
    set trunk_clocks $::env(DDC_TRUNK_CLOCKS)
}
foreach clock $trunk_clocks {
    set trunk [trunk_nets [dict get $trunk_roots $clock]]
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "$clock trunk: [llength $trunk] nets with rule clock_trunk"
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Common insertion target
# ----------------------------------------------------------------------------

# Delay buffers at the root of every synchronous tree that arrives early,
# until its mean sink arrival is within half a buffer of the latest tree.
proc domain_mean {clock} {
    set arrivals [clock_sink_arrivals]
    set times [lmap item [dict get $arrivals $clock] {lindex $item 1}]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc pad_root {root_inst clock target step} {
    set added 0
    while {$target - [domain_mean $clock] > $step / 2.0 && $added < 12} {
        set net [output_net $root_inst]
        lassign [$root_inst getLocation] root_x root_y
        set pad [insert_buffer -buffer_cell $::delay_buffer -net [get_nets [$net getName]] \
            -location [list [microns $root_x] [expr {[microns $root_y] + 0.27 * ($added + 1)}]] \
            -buffer_name ${clock}_pad -net_name ${clock}_pad]
        set root_inst [[ord::get_db_block] findInst [get_full_name $pad]]
        incr added
        estimate_parasitics -placement
    }
    puts [format "%-9s %2d delay buffers, mean arrival %.1f ps for %.1f ps" $clock $added [domain_mean $clock] $target]
}

# Routed, clk_core and clk_div2 arrived about 35 ps after this estimate and
# clk_div4, with its wide trunk, about 60 ps (runs r4 and x2), so the common
# target is set on the routed arrivals that these lags foretell. clk_core
# stands 8 ps ahead of it, for its ceiling is 70 ps under the divided trees'.
# With 16 ps the routed clk_core stayed at 345 to 348 ps, but the crossing
# pairs between clk_core and clk_div2 reached 57.9 ps in func and 67.4 ps in
# shift against 60 (trial x22).
set domain_roots [list clk_core $root_inst clk_div2 [lindex $clock_muxes 0] clk_div4 [lindex $clock_muxes 1]]
set route_lag    [dict create clk_core 35.0 clk_div2 35.0 clk_div4 35.0]
foreach clock $trunk_clocks {
    dict set route_lag $clock 60.0
}
set domain_lead  [dict create clk_core 8.0 clk_div2 0.0 clk_div4 0.0]

# A level may set both from its own routed runs
if {[info exists ::env(DDC_ROUTE_LAG)]} {
    set route_lag [dict merge $route_lag $::env(DDC_ROUTE_LAG)]
}
if {[info exists ::env(DDC_DOMAIN_LEAD)]} {
    set domain_lead [dict merge $domain_lead $::env(DDC_DOMAIN_LEAD)]
}
set target 0.0
foreach {clock inst} $domain_roots {
    set target [expr {max($target, [domain_mean $clock] + [dict get $route_lag $clock])}]
}
puts [format "Common target %.1f ps, routed" $target]
set ::pad_step 15.0
foreach {clock inst} $domain_roots {
    set estimate_target [expr {$target - [dict get $route_lag $clock] - [dict get $domain_lead $clock]}]
    pad_root $inst $clock $estimate_target $::pad_step
}

# Bypass tap to the divider path at the muxes, never later than it, so that
# the divided trees do not shift later in the shift mode than they run in func
set added 0
set bypass_root $bypass_inst
set divider_time [get_property [get_pins [[lindex $clock_muxes 0] getName]/B1] arrival_max_rise]
while {$divider_time - [get_property [get_pins [[lindex $clock_muxes 0] getName]/A1] arrival_max_rise] > $::pad_step
       && $added < 12} {
    lassign [$bypass_root getLocation] bypass_x bypass_y
    set pad [insert_buffer -buffer_cell $::delay_buffer -net [get_nets [[output_net $bypass_root] getName]] \
        -location [list [expr {[microns $bypass_x] + 1.0 * ($added + 1)}] [microns $bypass_y]] \
        -buffer_name clk_core_bypass_pad -net_name clk_core_bypass_pad]
    set bypass_root [$block findInst [get_full_name $pad]]
    incr added
    estimate_parasitics -placement
}
puts "Bypass tap: $added delay buffers"

report_clock_arrivals "at the common target"

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# Clock pins of the registers that launch to or capture from the given ports
proc port_register_cells {input_ports output_ports} {
    set pins {}
    if {[llength $input_ports]} {
        lappend pins {*}[get_fanout -from [get_ports $input_ports] -endpoints_only -flat]
    }
    if {[llength $output_ports]} {
        lappend pins {*}[get_fanin -to [get_ports $output_ports] -startpoints_only -flat]
    }
    lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]
}

proc mean_register_arrival {cells} {
    set times {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects [get_cells $cell]] {
            if {[get_property $pin is_register_clock]} {
                set time [clock_arrival $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc port_offset {port cells} {
    set port_object [get_ports $port]
    set time [expr {([get_property $port_object arrival_max_rise] + [get_property $port_object arrival_min_rise]) / 2.0}]
    expr {$time - [mean_register_arrival $cells]}
}

# The port buffer moves up its tree while that brings the port nearer to its
# registers' mean, and takes delay buffers while the port is early.
proc match_forwarded {port cells} {
    set block  [ord::get_db_block]
    set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    set input  [$buffer findITerm A]
    set offset [port_offset $port $cells]
    puts [format "%-13s starts %.1f ps from its registers' mean" $port $offset]
    for {set step 0} {$step < 8} {incr step} {
        if {$offset > $::pad_step / 2.0} {
            set feeder [[[$input getNet] getFirstOutput] getInst]
            if {![string match BUF* [[$feeder getMaster] getName]]} {
                break
            }
            set old_net [$input getNet]
            set new_net [[$feeder findITerm A] getNet]
            $input disconnect
            $input connect $new_net
            estimate_parasitics -placement
            set moved [port_offset $port $cells]
            if {abs($moved) >= abs($offset)} {
                $input disconnect
                $input connect $old_net
                estimate_parasitics -placement
                break
            }
            set offset $moved
        } elseif {$offset < -$::pad_step / 2.0} {
            lassign [$buffer getLocation] buffer_x buffer_y
            insert_buffer -buffer_cell $::delay_buffer -load_pins [sta_pin $input] \
                -location [list [microns $buffer_x] [expr {[microns $buffer_y] + 0.27}]] \
                -buffer_name ${port}_pad -net_name ${port}_pad
            estimate_parasitics -placement
            set offset [port_offset $port $cells]
        } else {
            break
        }
    }
    puts [format "%-13s ends %.1f ps from its registers' mean" $port $offset]
}

set converter_cells [port_register_cells [get_ports {adc_i* adc_q*}] [get_ports {dac_i* dac_q*}]]
set frame_cells     [port_register_cells [get_ports frame_ready] [get_ports {frame_data* frame_valid frame_first}]]
match_forwarded adc_clk      $converter_cells
match_forwarded clk_div4_out $frame_cells

report_clock_arrivals "with the forwarded clocks"
report_gate_arrivals
