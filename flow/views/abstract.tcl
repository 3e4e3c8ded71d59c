# ============================================================================
# abstract.tcl
# Abstract LEF and netlists of the routed partition
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the partition uses is blocked over the whole die, so the
# SoC reaches the pins at the edge and routes across only above M7.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)
