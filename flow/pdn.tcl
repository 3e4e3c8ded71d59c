# ============================================================================
# pdn.tcl
# Power grid: M1/M2 rails, M5/M6 mesh, M7 supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M7 straps are the block's supply pins, where the SoC grid drops onto the
# block. A pair every 40 um let the static drop reach 3.8% at the FIR
# memories between two pairs, so a pair stands every 20 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 20.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default vias between M6 and M7 stand 34 nm apart against the 45 nm that the
# design rules ask, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run on M4 and are reached from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeregfile_64x64} \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
