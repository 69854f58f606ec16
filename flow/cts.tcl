# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

set ::env(CORNERS) "SS FF"
source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/cts
file mkdir $stage_dir

read_db $build/place/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Clock wires run on M5 and above, with a third of the resistance that the
# platform's clock estimate assumes.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Register files and partitions are sinks of the same tree as the flops, so
# that their clock pins arrive with the flops that they talk to.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew 20 -useful_skew 0 -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, which the SDC finds
# from the clock pins' latencies: it is read again once wires are estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair on the tree
# ----------------------------------------------------------------------------
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cells.rpt

write_db $stage_dir/cts.odb
