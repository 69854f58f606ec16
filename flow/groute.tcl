# ============================================================================
# groute.tcl : global routing and repair on routed estimates
# ============================================================================

set ::env(CORNERS) "SS FF"
source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/groute
file mkdir $stage_dir

read_db $build/cts/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The port budgets' reference pin is chosen on the routed estimates.
estimate_parasitics -global_routing

# Late nets that cross a level, such as the slice's DRAM return identifier on
# its way to the clock gates of the fill and return queues at the far edge,
# get a rule that keeps the next tracks free.
set_opt_config -wide_late_nets 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_db $stage_dir/groute.odb
