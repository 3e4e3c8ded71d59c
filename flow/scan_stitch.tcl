# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one domain each
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

foreach domain {clk_core clk_div2 clk_div4 hclk} {
    set flops($domain) {}
}

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no known clock source"
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# The core-derived flops share chains 0 to 15 so that every chain holds one
# functional clock: each further chain goes to the domain whose chains are
# longest, which keeps the longest chain short.
foreach domain {clk_core clk_div2 clk_div4} {
    set chains($domain) 1
}
for {set spare 13} {$spare > 0} {incr spare -1} {
    set longest clk_core
    foreach domain {clk_div2 clk_div4} {
        if {[llength $flops($domain)] * $chains($longest) > [llength $flops($longest)] * $chains($domain)} {
            set longest $domain
        }
    }
    incr chains($longest)
}
set chains(hclk) 2

# Each chain takes a vertical slice of its domain's flops, runs south along
# the slice's west half and back north along its east half, so that it starts
# and ends near the north edge where the scan pins lie.
proc slice_order {members} {
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $members $half end]]
    return [concat $west $east]
}

proc stitch {chain members} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The tied-off scan output is rewired to the chain's last flop
    set out_net [$block findNet "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    }
    return [llength $members]
}

set chain 0
foreach domain {clk_core clk_div2 clk_div4 hclk} {
    if {$domain eq "hclk"} {
        set chain 16
    }
    set members [lsort -integer -index 0 $flops($domain)]

    # A level may keep each chain within one clock branch: the flops are
    # grouped by the net at their clock pin before they are sliced, so that
    # a link crosses from one gate's or root's tree to another only where a
    # chain changes group.
    if {[info exists ::env(DDC_SCAN_ORDER)] && $::env(DDC_SCAN_ORDER) eq "branch"} {
        set members [lsort -index 3 $members]
    }
    set count [llength $members]
    for {set slice 0} {$slice < $chains($domain)} {incr slice} {
        set first [expr {$slice * $count / $chains($domain)}]
        set last  [expr {($slice + 1) * $count / $chains($domain) - 1}]
        set length [stitch $chain [slice_order [lrange $members $first $last]]]
        puts [format "Scan chain %2d  %-8s  %5d flops" $chain $domain $length]
        incr chain
    }
}

# Tie cells left without loads by the rewiring
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}
