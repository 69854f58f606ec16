# ============================================================================
# corner_report.tcl : routed slack at one more corner
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $build/final/final.odb
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $build/final/reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
report_worst_slack -max -digits 1 > $reports/summary_$corner.rpt
report_worst_slack -min -digits 1 >> $reports/summary_$corner.rpt
report_tns -digits 1 >> $reports/summary_$corner.rpt
