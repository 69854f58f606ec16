# ============================================================================
# eco.tcl : setup repair of the routed layout at SS alone
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/eco
file mkdir $stage_dir

read_db $build/route/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The routing stage repairs setup and hold with SS and FF loaded together,
# and there the port unit's output budgets read up to 18 ps better than in a
# session with SS alone, as the final reports and sign-off time them. Hold
# stays as routed; the final reports time it at FF in a session of its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
repair_routed_timing -skip_hold -setup_margin 5 -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
set markers [finish_route]
set opens [check_wiring]
puts "eco: $markers router markers, $opens wiring faults"

write_db $stage_dir/eco.odb
