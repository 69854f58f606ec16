# ============================================================================
# port_clock.tcl : port unit clock delay after setup repair
# ============================================================================

# The network request pins go from the die's pins straight to the port
# unit's, so their budget counts from the top's mean clock arrival to the
# port unit's registers, and no repair can help them. The trim leaves the
# port unit up to a buffer's delay early at SS when one more buffer would
# make it later at FF, and routing moves the top's mean later. When the
# worst setup path at SS ends at a port unit pin, this stage puts one buffer
# before the port unit's clock pin, keeps it only if the worst setup slack
# improves, and changes nothing else. A strong SLVT buffer adds the least
# delay, about 19 ps at SS, where a small one adds 70.

source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/eco

read_db $stage_dir/eco.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set ::clock_tree_built 1

set block [ord::get_db_block]

# Timed as the final reports time it: parasitics read back from a SPEF
# before the constraints, whose budgets count from extracted latencies.
proc timed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::stage_dir/port_clock.spef
    read_spef $::stage_dir/port_clock.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    with_output_to_variable text {report_arrival -digits 3 [get_pins u_port/clk]}
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    list [get_property $path slack] [get_full_name [get_property $path endpoint]] [expr {($early + $late) / 2.0}]
}

lassign [timed] before endpoint arrival
puts "port_clock: worst setup at SS [format %.1f $before] ps at $endpoint, u_port/clk at [format %.1f $arrival] ps"
if {$before >= 0 || ![string match "u_port/*" $endpoint]} {
    puts "port_clock: no buffer"
    exit
}

# ----------------------------------------------------------------------------
# Buffer beside the pin, routed with the two nets that it touches
# ----------------------------------------------------------------------------
global_route -start_incremental
set port_clock [[$block findInst u_port] findITerm clk]
set old_net [$port_clock getNet]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins u_port/clk] \
    -buffer_name port_clock_delay_ -net_name port_clock_delay_]
set buffer_inst [$block findInst [get_full_name $buffer]]

set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $buffer_inst && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [list $old_net [$port_clock getNet]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/port_clock_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $::env(TOP_LAYER) -verbose 0
set markers [finish_route]
set opens [check_wiring]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lassign [timed] after endpoint moved
puts "port_clock: [get_full_name $buffer] before u_port/clk, worst setup at SS [format %.1f $after] ps at $endpoint, u_port/clk at [format %.1f $moved] ps, $markers router markers, $opens wiring faults"
if {$markers != 0 || $opens != 0} {
    error "port_clock: the buffer's routes left $markers markers and $opens wiring faults"
}
if {$after <= $before} {
    puts "port_clock: no gain, the buffer is not kept"
    exit
}
write_db $stage_dir/eco.odb
