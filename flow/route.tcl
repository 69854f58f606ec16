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
# Hold buffers on late paths
# ----------------------------------------------------------------------------
# Hold buffers put in before routing, against clock arrivals that the tree and
# routing later moved, leave some inputs more hold in hand at FF than they
# need, at the cost of setup at SS (the slice's DRAM return inputs kept up to
# 30 ps at FF while they missed setup by 3 ps). On every path that ends within
# 20 ps of setup, hold buffers are taken out, the slowest first, while hold
# keeps the stage's margin of 5 ps at FF, and the wires are routed and
# extracted again before a second pass. This session reads setup at SS up to
# 10 ps better than one with SS alone, and hold at FF up to 9 ps worse.
proc late_hold_buffers {hold_keep} {
    set removals {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -sort_by_slack -slack_max 20.0] {
        set end_pin [get_property $path_end endpoint]
        set hold_end [lindex [find_timing_paths -path_delay min -corner FF -to $end_pin] 0]
        if {$hold_end eq ""} {
            continue
        }
        set spare [expr {[get_property $hold_end slack] - $hold_keep}]
        set delays {}
        set previous ""
        foreach point [get_property $hold_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [get_property $pin instance]
            if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output" &&
                [string match hold* [get_full_name $cell]]} {
                lappend delays [list [get_full_name $cell] [expr {$arrival - $previous}]]
            }
            set previous $arrival
        }
        foreach entry [lsort -real -decreasing -index 1 $delays] {
            lassign $entry name delay
            if {$delay <= $spare && [lsearch -exact $removals $name] < 0} {
                lappend removals $name
                set spare [expr {$spare - $delay}]
            }
        }
    }
    return $removals
}

foreach pass {1 2} {
    set removals [late_hold_buffers 5.0]
    puts "route: pass $pass took [llength $removals] hold buffers out of late paths"
    if {![llength $removals]} {
        break
    }
    global_route -start_incremental
    remove_buffers [lmap name $removals {get_cells $name}]
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 0
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers [finish_route]
set opens [check_wiring]
puts "route: $markers router markers, $opens wiring faults"

write_db $stage_dir/route.odb
