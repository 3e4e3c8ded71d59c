# ============================================================================
# equivalence_netlist.tcl
# Placed netlist, and a copy without scan outputs
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps carry no logic and have no timing view
set taps [list $::env(TAP_CELL_NAME)]

write_verilog -remove_cells $taps $::env(NETLIST_FILE)

# The RTL ties scan_out low and the layout drives it from the chains, so the
# copy for the equivalence check leaves these ports out; their nets stay.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $taps $::env(NETLIST_NO_SCAN_FILE)
