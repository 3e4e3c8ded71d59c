# ============================================================================
# save_place.tcl
# Placed database as DEF, with timing reports
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_worst_slack -max > $report
report_tns         -max >> $report
foreach clock {clk_core clk_div2 clk_div4 hclk} {
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 40 -format end >> $report
}
report_checks -path_delay max -group_path_count 10 >> $report
