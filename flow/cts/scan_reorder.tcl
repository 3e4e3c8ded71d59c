# ============================================================================
# scan_reorder.tcl
# Scan links within clock leaves, then repair
# ============================================================================

# The chains were stitched by placement before the trees existed, so
# neighbouring links still join flops on different leaf buffers, whose clock
# paths part high up the tree. Each chain keeps its flops, ends and route,
# and is reordered so that the flops of one leaf net follow each other: a
# link then crosses leaves once for each leaf net in the chain.

set block [ord::get_db_block]

proc is_scan_input {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}

proc is_inverter {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match INV* $name] || [string match CKINV* $name]}
}

proc inst_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Nets reached from a net through buffers and inverters, each with its
# polarity, the net itself first; placement's repair may have buffered a
# link, also with a pair of inverters
proc buffered_nets {net} {
    set found [dict create $net 0]
    set queue [list [list $net 0]]
    while {[llength $queue] && [dict size $found] < 64} {
        set queue [lassign $queue entry]
        lassign $entry current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next_parity $parity
            } elseif {[is_inverter $inst]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            set next [inst_output_net $inst]
            if {$next ne "NULL" && ![dict exists $found $next]} {
                dict set found $next $next_parity
                lappend queue [list $next $next_parity]
            }
        }
    }
    return $found
}

# Scan inputs on a net or behind its buffers and inverter pairs
proc scan_inputs {net} {
    set inputs {}
    dict for {reached parity} [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[$iterm isInputSignal] && [is_scan_input $iterm]} {
                if {$parity} {
                    error "scan input of [[$iterm getInst] getName] is behind an odd number of inverters"
                }
                lappend inputs $iterm
            }
        }
    }
    return $inputs
}

# The flops of a chain in their order, from the scan_in port to the flop
# whose output leads to no further scan input
proc chain_flops {chain} {
    set net [[ord::get_db_block] findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        error "no net scan_in\[$chain\]"
    }
    set flops {}
    while {1} {
        set inputs [scan_inputs $net]
        if {[llength $inputs] > 1} {
            error "scan chain $chain forks after [llength $flops] flops"
        }
        if {![llength $inputs]} {
            return $flops
        }
        set flop [[lindex $inputs 0] getInst]
        if {$flop in $flops} {
            error "scan chain $chain loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "flop [$flop getName] has no output net"
        }
    }
}

# The pin, on the last flop's output or behind its buffers, from which the
# chain's end reaches the scan_out port
proc scan_out_load {chain last_net} {
    set own [buffered_nets $last_net]
    set net [[ord::get_db_block] findNet "scan_out\[$chain\]"]
    set parity 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && !$parity && [dict exists $own $net] && ![dict get $own $net]} {
            return $input
        }
    }
    error "scan chain $chain: no buffer path of even polarity from its last flop to scan_out"
}

set chains 0
set links_before 0
set links_after 0
while {[$block findNet "scan_in\[$chains\]"] ne "NULL"} {
    set flops [chain_flops $chains]
    if {![llength $flops]} {
        error "scan chain $chains has no flops"
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_load  [scan_out_load $chains [[[lindex $flops end] findITerm QN] getNet]]

    # Leaf nets in the order of the chain's first visit, flops in chain
    # order within each
    set leaves {}
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr links_before
        }
        set previous $leaf
        dict lappend leaves $leaf $flop
    }
    set order {}
    dict for {leaf members} $leaves {
        lappend order {*}$members
    }
    incr links_after [expr {[dict size $leaves] - 1}]

    # Each scan input, and the scan_out side, straight on the new previous
    # flop's output; the link buffers left without a load go below
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SI] disconnect
    }
    if {[[[lindex $order 0] findITerm SI] getNet] ne $first_net} {
        [[lindex $order 0] findITerm SI] disconnect
        [[lindex $order 0] findITerm SI] connect $first_net
    }
    $out_load disconnect
    set net [[[lindex $order 0] findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $out_load connect $net
    incr chains
}

# Link buffers without a load
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {!([is_buffer $inst] || [is_inverter $inst]) || [$inst isDoNotTouch]} {
            continue
        }
        set net [inst_output_net $inst]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
}
puts "scan chains reordered by clock leaf: $chains, links across leaves $links_before before and $links_after after, $removed link buffers removed"

source [file join [file dirname [info script]] .. cts_timing.tcl]
