# ============================================================================
# eco1_paths.tcl
# Slack of the paths that engineering change 1 touches
# ============================================================================

# One mode at one corner in a session, on a routed DEF and its SPEF. Each
# path is reported by its endpoint as RTL names give it, so the same lines
# come out of the released layout and the changed one.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set delay $::env(PATH_DELAY)

# The instance of a register bit, whatever suffix synthesis gave it
proc register_pin {block rtl_name bit pin} {
    set prefix "${rtl_name}\\\[${bit}\\\]\$"
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
        }
    }
    error "register $rtl_name\[$bit\] not found"
}

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
        return "unconstrained"
    }
    format "%.1f" $slack
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set paths {}
foreach lane {i q} {
    lappend paths "ADC $lane input stage" [list -to [register_pin $block u_conv.adc_pin_$lane 15 D]]
    lappend paths "DAC $lane output stage" [list -to [register_pin $block u_conv.dac_$lane 15 D]]
    lappend paths "DAC $lane pin" [list -to [get_ports dac_${lane}\[15\]]]
}
foreach bit {8 9} {
    lappend paths "read data bit $bit" [list -to [register_pin $block u_regs.hrdata_q $bit D]]
    lappend paths "read data pin $bit" [list -to [get_ports ahb_hrdata\[$bit\]]]
}

foreach {name arguments} $paths {
    puts [format "PATH %-24s %s" $name [path_slack {*}$arguments]]
}

# Slew and capacitance limits over the whole layout, as the kit gives them
puts [format "ELECTRICAL max_slew %d max_capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
