# ============================================================================
# hold.tcl : hold check at FF alone, and repair where it misses
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/eco

read_db $stage_dir/eco.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ----------------------------------------------------------------------------
# Check at FF alone, repair with SS and FF together
# ----------------------------------------------------------------------------
# The check reads the parasitics back from a SPEF, as the final reports do.
# Timed on the session's own extraction, the clock pins of a slice read up to
# 80 ps early at FF and hold reads wrong by tens of ps either way, and the
# routing stage repairs hold on that view. Where the check misses, the
# repair runs with both corners, so that setup at SS stays in view, and aims
# for 18 ps (28 ps in a second pass). A layout that meets hold is left as it
# is and its database is not written again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
if {[llength $corners] < 2} {
    write_spef $stage_dir/hold_check.spef
    read_spef $stage_dir/hold_check.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set worst [lindex [find_timing_paths -path_delay min] 0]
set hold_slack [get_property $worst slack]

if {[llength $corners] < 2} {
    puts "hold: worst hold slack at FF alone [format %.1f $hold_slack] ps"
    set handle [open $stage_dir/hold_slack.txt w]
    puts $handle [format %.1f $hold_slack]
    close $handle
} else {
    set margin $::env(HOLD_MARGIN)
    repair_routed_timing -setup_margin 0 -hold_margin $margin -all_gains \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set markers [finish_route]
    set opens [check_wiring]
    puts "hold: repaired with SS and FF to a margin of $margin ps, $markers router markers, $opens wiring faults"
    write_db $stage_dir/eco.odb
}
