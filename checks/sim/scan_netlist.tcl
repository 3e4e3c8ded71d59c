# ============================================================================
# scan_netlist.tcl
# Stitched layout written as a Verilog netlist
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

write_verilog $::env(NETLIST_FILE)
