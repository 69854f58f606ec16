# ============================================================================
# route.tcl : detailed routing, repair on extracted wires, fillers
# ============================================================================

set ::env(CORNERS) "SS FF"
source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/route
file mkdir $stage_dir

read_db $build/groute/groute.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Nets kept from repair at placement are freed: the router leaves the wires of
# a dont_touch net as they are, so their shorts would stay.
set kept {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept $net
    }
}
foreach net [get_nets *] {
    unset_dont_touch $net
}
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 0
set markers [finish_route]
puts "route: $markers router markers after the first pass"

# The straight joins at the top and the wires from pins to their buffers are
# kept from repair again. A hold or slew buffer on a straight join lands in
# the nearest channel, up to 60 um from its pins.
foreach net $kept {
    $net setDoNotTouch 1
}
puts "route: [llength $kept] nets kept from repair"

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A narrow miss on a single long path gains only a few picoseconds a round,
# so every round with a gain is kept.
repair_routed_timing -setup_margin 10 -hold_margin 5 -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers [finish_route]
set opens [check_wiring]
puts "route: $markers router markers, $opens wiring faults"

write_db $stage_dir/route.odb
