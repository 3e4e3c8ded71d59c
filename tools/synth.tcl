# ============================================================================
# synth.tcl
# gatesyn synthesis of ddc_engine to ASAP7 cells
# ============================================================================

set top          $::env(DESIGN_NAME)
set output_dir   $::env(SYNTH_DIR)
set report_dir   $::env(SYNTH_REPORT_DIR)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the units (ps, fF); the
# macros' typical views come last.
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
    read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SYNTH_LEFS)] {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs every
# flop to be a DFFHQN.
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4* DFFLQ* SDF* ICG*}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity

# Registers stay as written, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter CHANNELS=$::env(CHANNELS) $::env(SYNTH_RTL_FILES)

# Units keep their borders, so that the flat netlist names every cell by the
# unit that holds it; each is still built with the whole design's times.
set_keep_hierarchy -in_place $::env(SYNTH_KEEP_MODULES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The estimate times the asynchronous reset ports from an arrival of its own
# and found them out of reach, which relaxed the whole of clk_core. Synthesis
# leaves them untimed; layout and sign-off keep the 1 ns bound of the SDC.
set_false_path -from [get_ports {rst_core_n hresetn}]

# Five percent of late derate beyond the constraints' own leaves room for
# what placement and the clock tree lose. No tree depth counts at the ports,
# whose budgets count from the registers' mean clock arrival.
set_layout_estimate -figures {derate 0.05 latency 0}

# Each half-band filter keeps its pre-added pairs and its full sum as nets.
# Built across them, the shift-add tree of a copy was not proved equal to the
# RTL within hours; with both kept, each copy proves in seconds
# (Equivalence of the Routed Netlist, section 7). SYNTH_KEEP_SUMS = 0 leaves
# them free, as the synthesis of the signed-off layout of run r6 did.
if {![info exists ::env(SYNTH_KEEP_SUMS)] || $::env(SYNTH_KEEP_SUMS) ne "0"} {
    set kept_nets {}
    set sum_bits [dict create]
    foreach net [get_nets -hierarchical {pair_sum* total*}] {
        set name [get_full_name $net]
        if {[regexp {^(.*\.u_hb[12])/(pair_sum|total)\[} $name -> filter word]} {
            lappend kept_nets $net
            if {$word eq "total"} {
                dict incr sum_bits $filter
            }
        }
    }
    if {[dict size $sum_bits] == 0} {
        error "no half-band sum nets found to keep"
    }
    dict for {filter bits} $sum_bits {
        if {$bits != 42} {
            error "half-band filter $filter has $bits sum bits, not 42"
        }
    }
    puts "keeping [llength $kept_nets] sum nets of [dict size $sum_bits] half-band filters"
    set_dont_touch $kept_nets
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is
# The seed sets the draw. Timing closed in every draw tried, but which copies
# of the TAPS = 11 half-band filter eqcheck decides within its budget moves
# with it: seeds 0 and 1 and seed 0 with -provable each left one copy open
# after 300 s (seed 0 also after 2,400 s), and seed 2 proved all six in 3 to
# 16 s (Equivalence of the Routed Netlist, section 8).
synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages -seed $::env(SYNTH_SEED)

report_results                   > $report_dir/synth_results.txt
report_estimate -path_count 4    > $report_dir/synth_estimate.txt
report_cell_usage                > $report_dir/synth_cells.txt
report_checks -path_count 20     > $report_dir/synth_paths.txt
report_self_check                > $report_dir/synth_self_check.txt

write_netlist -flat $output_dir/$top.synth.v
write_register_record -flat $output_dir/$top.registers.tsv
