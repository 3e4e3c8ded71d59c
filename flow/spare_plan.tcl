# ============================================================================
# spare_plan.tcl
# Spare group mix and grid points
# ============================================================================

# Cells of one group by master and count. The kit has no multiplexer cell,
# so an AO22 with one of the spare inverters serves as a 2:1 multiplexer.
proc spare_mix {} {
    list \
        INVx2_ASAP7_75t_R    2 \
        BUFx2_ASAP7_75t_R    2 \
        NAND2x1_ASAP7_75t_R  2 \
        NOR2x1_ASAP7_75t_R   2 \
        AOI22x1_ASAP7_75t_R  1 \
        OAI22x1_ASAP7_75t_R  1 \
        AO22x1_ASAP7_75t_R   2 \
        DFFHQNx1_ASAP7_75t_R 1
}

# Grid points at half a pitch from the core's west and south edges
proc spare_sites {x0 y0 x1 y1 pitch_x pitch_y} {
    set sites {}
    for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {incr y $pitch_y} {
        for {set x [expr {$x0 + $pitch_x / 2}]} {$x < $x1} {incr x $pitch_x} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
