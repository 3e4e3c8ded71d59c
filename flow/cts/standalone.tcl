# ============================================================================
# standalone.tcl
# Clock trees on a copy of the placed database
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set work_dir     $::env(CTS_WORK_DIR)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach file [list \
            asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/$file
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

read_db $::env(CTS_INPUT_DIR)/3_place.odb
set ::clock_tree_built 0
read_sdc $::env(DDC_SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# The flow sources its hooks inside a procedure, and so does this run.
set tree_script [file join [file dirname [info script]] clock_trees.tcl]
proc build_clock_trees {script} {
    source $script
}
build_clock_trees $tree_script

detailed_placement
write_db  $work_dir/ddc_engine.tree.odb
write_def $work_dir/ddc_engine.tree.def

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

set cells_before [llength [get_cells *]]
set ::clock_tree_built 1
read_sdc $::env(DDC_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
puts "Repair added [expr {[llength [get_cells *]] - $cells_before}] cells"

report_clock_arrivals "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $work_dir/ddc_engine.cts.odb
write_def $work_dir/ddc_engine.cts.def
