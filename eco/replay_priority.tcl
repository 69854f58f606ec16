# ============================================================================
# replay_priority.tcl : replay-priority ECO on the routed slice
# ============================================================================

set ::env(CORNERS) "SS FF"
source $::env(FLOW_DIR)/libraries.tcl
set base_dir $::env(BASE_DIR)
set stage_dir $build/final
file mkdir $stage_dir/reports

read_db $base_dir/final/final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Synthesis names no nets and the router rebuilt parts of the entry mux, so
# every net of the patch is found from registers of the RTL and the gates
# that read them.
proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc registers {prefix} {
    set found {}
    # Bus names keep the escapes of the netlist (count\[0\]).
    set pattern "^[string map {. \\.} $prefix]"
    append pattern {\\?\[(\d+)\\?\]\$}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    if {![dict size $found]} {
        error "eco: no registers $prefix\[*\]"
    }
    return [lmap bit [lsort -integer [dict keys $found]] {dict get $found $bit}]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    error "eco: [$inst getName] drives nothing"
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# The one gate that reads every net given, and no more inputs than inputs.
proc gate_reading {nets inputs} {
    set found {}
    foreach term [input_loads [lindex $nets 0]] {
        set inst [$term getInst]
        set read [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : ""}}]
        set read [lsearch -all -inline -not $read ""]
        if {[llength $read] != $inputs} {
            continue
        }
        set all 1
        foreach net $nets {
            if {[lsearch -exact $read $net] < 0} {
                set all 0
            }
        }
        if {$all && [lsearch -exact $found $inst] < 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] gates read [lmap net $nets {$net getName}]"
    }
    return [lindex $found 0]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [location $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Registers of the RTL
set input_count  [lmap inst [registers u_entry.u_input_buffer.count] {pin_net $inst QN}]
set fill_count   [lmap inst [registers u_dram.u_fill_queue.count] {pin_net $inst QN}]
set queue_count  [lmap inst [registers u_waiter.u_queue.count] {pin_net $inst QN}]
set quiet_count  [lmap inst [registers u_entry.quiet_count] {pin_net $inst QN}]
set replay_stage [pin_net [find_cell {u_waiter.r2_valid$_SDFF_PP0_}] QN]

# input_valid is the inverse of the input buffer's empty detect, and feeds
# the entry mux alone.
set input_empty_gate [gate_reading $input_count 4]
set input_empty [output_net $input_empty_gate]
set loads [input_loads $input_empty]
if {[llength $loads] != 1 || ![string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco: the input buffer's empty detect does not feed one inverter"
}
set input_inverter [[lindex $loads 0] getInst]
set input_valid [output_net $input_inverter]

# fill_valid is the fill queue's count other than zero; its empty detect
# feeds the entry mux alone.
set fill_empty [output_net [gate_reading $fill_count 4]]

# link_ready is the quiet count at 16: four low bits clear, the top bit set.
set link_ready [output_net [gate_reading [lrange $quiet_count 0 3] 5]]

# replay_take is the gate that joins the replay's readiness to the absence of
# an input take. Both nets keep their synthesis names in the module.
set replay_take [output_net [gate_reading [list [find_net u_entry._1389_] [find_net u_entry._2003_]] 2]]

puts "eco: input_valid [$input_valid getName], fill_empty [$fill_empty getName],\
    link_ready [$link_ready getName], replay_take [$replay_take getName]"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^eco_spare_(\w+_ASAP7_75t_R)_\d+$} [$inst getName] -> master]} {
        dict lappend spares $master $inst
    }
}

proc take_spare {master point} {
    set best NULL
    foreach inst [dict get $::spares $master] {
        if {$best eq "NULL" || [distance $inst $point] < [distance $best $point]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        error "eco: no spare $master left"
    }
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
    lappend ::used $best
    return $best
}

# Touched nets are rerouted; the names are kept because tie nets go.
set touched {}
set used {}

proc attach {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $term disconnect
    }
    odb::dbITerm_connect $term $net
    dict set ::touched [$net getName] 1
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# ----------------------------------------------------------------------------
# Edits under an incremental global route
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Loss counter flops
# ----------------------------------------------------------------------------
# Spare flops are already sinks of a clock leaf and stages of a scan chain,
# so the tree and the chains keep their cells. They take the names that
# synthesis of the new RTL gives the counter, so that the checks pair them.
set entry_point [location [driver $link_ready]]
set losses {}
set renamed {}
foreach bit {0 1 2} {
    set flop [take_spare SDFHx1_ASAP7_75t_R $entry_point]
    set tie_net [pin_net $flop D]
    set tie [driver $tie_net]
    [$flop findITerm D] disconnect
    if {$tie ne "NULL" && [llength [input_loads $tie_net]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    } else {
        dict set touched [$tie_net getName] 1
    }
    set name [format {u_entry.replay_losses\[%d\]$_DFFE_PP_} $bit]
    lappend renamed [list [$flop getName] $name]
    $flop rename $name
    lappend losses $flop
}
lassign [lmap flop $losses {pin_net $flop QN}] loss0_n loss1_n loss2_n
set flop_point [centroid $losses]

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# Hand-mapped on spare gates: the new synthesis renames every gate of
# u_entry, so a grafted difference would be the whole module, while the
# change is a 3-bit counter and a hold on the two valid terms that the
# router's gates read. With fill_valid and input_valid held low while the
# replay goes first, the existing logic yields the patched takes, reserves
# and s1_valid, and replay_take then needs only replay resources.
#
# Rows: output net, spare cell, input pins and their nets, place to aim at.
set nets [dict create \
    queue0_n [lindex $queue_count 0] queue1_n [lindex $queue_count 1] queue2_n [lindex $queue_count 2] \
    stage_n $replay_stage loss0_n $loss0_n loss1_n $loss1_n loss2_n $loss2_n \
    link_ready $link_ready replay_take $replay_take]

set rows {
    {u_entry.replay_queue_low    NAND2x1 {A queue0_n B queue1_n}                 queue}
    {u_entry.replay_queue_high   NAND2x1 {A queue2_n B stage_n}                  queue}
    {u_entry.replay_valid        OR2x2   {A u_entry.replay_queue_low B u_entry.replay_queue_high} flops}
    {u_entry.replay_losses_low   NAND2x1 {A loss1_n B loss0_n}                   flops}
    {u_entry.replay_losses_full  NOR2x1  {A loss2_n B u_entry.replay_losses_low}  flops}
    {u_entry.replay_first_n      NAND2x1 {A u_entry.replay_losses_full B u_entry.replay_valid} flops}
    {u_entry.replay_first        INVx1   {A u_entry.replay_first_n}              entry}
    {u_entry.replay_loss_n       NAND2x1 {A link_ready B u_entry.replay_first_n} flops}
    {u_entry.replay_loss         INVx1   {A u_entry.replay_loss_n}               flops}
    {u_entry.replay_carry1       NOR2x1  {A u_entry.replay_loss_n B loss0_n}     flops}
    {u_entry.replay_losses_both  NOR2x1  {A loss0_n B loss1_n}                   flops}
    {u_entry.replay_carry2       AND2x2  {A u_entry.replay_loss B u_entry.replay_losses_both} flops}
    {u_entry.replay_sum0_n       XOR2x1  {A loss0_n B u_entry.replay_loss}       flops}
    {u_entry.replay_sum1_n       XOR2x1  {A loss1_n B u_entry.replay_carry1}     flops}
    {u_entry.replay_sum2_n       XOR2x1  {A loss2_n B u_entry.replay_carry2}     flops}
    {u_entry.replay_keep_n       NAND2x1 {A reset_n B u_entry.replay_valid}      flops}
    {u_entry.replay_clear        OR2x2   {A u_entry.replay_keep_n B replay_take} flops}
    {u_entry.replay_next0        NOR2x1  {A u_entry.replay_sum0_n B u_entry.replay_clear} flops}
    {u_entry.replay_next1        NOR2x1  {A u_entry.replay_sum1_n B u_entry.replay_clear} flops}
    {u_entry.replay_next2        NOR2x1  {A u_entry.replay_sum2_n B u_entry.replay_clear} flops}
}

set points [dict create \
    queue [centroid [list [driver [lindex $queue_count 0]] [driver $replay_stage]]] \
    flops $flop_point entry $entry_point]

# Spares for the rows, nearest first to where their pins lie
set cells {}
foreach row $rows {
    lassign $row net_name kind pins aim
    set target [dict get $points $aim]
    if {$aim eq "queue"} {
        set target [list [expr {([lindex $target 0] + [lindex $flop_point 0]) / 2}] \
                         [expr {([lindex $target 1] + [lindex $flop_point 1]) / 2}]]
    }
    dict set cells $net_name [take_spare ${kind}_ASAP7_75t_R $target]
}

# Reset: the buffered reset_n net nearest the gate that reads it. Each
# inverter of the tree flips the polarity; the register's QN is low-true.
proc reset_nets {} {
    set nets {}
    set queue [list [list [pin_net [find_cell {reset_n$_DFF_P_}] QN] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net high
        if {$high} {
            lappend nets $net
        }
        foreach term [input_loads $net] {
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(INV|BUF)} $master -> kind]} {
                lappend queue [list [output_net [$term getInst]] [expr {$kind eq "INV" ? !$high : $high}]]
            }
        }
    }
    return $nets
}
set keep_gate [dict get $cells u_entry.replay_keep_n]
set reset_net ""
foreach net [reset_nets] {
    set source [driver $net]
    if {$reset_net eq "" || [distance $source [location $keep_gate]] < [distance [driver $reset_net] [location $keep_gate]]} {
        set reset_net $net
    }
}
dict set nets reset_n $reset_net
puts "eco: reset_n taken from [$reset_net getName]"

# Wiring of the rows: spare inputs leave the tie net
foreach inst [dict values $cells] {
    $inst setDoNotTouch 0
}
foreach row $rows {
    lassign $row net_name kind pins
    dict set nets $net_name [new_net $net_name]
}
foreach row $rows {
    lassign $row net_name kind pins
    set inst [dict get $cells $net_name]
    foreach {pin key} $pins {
        attach $inst $pin [dict get $nets $key]
    }
    attach $inst Y [dict get $nets $net_name]
}
foreach flop $losses next {u_entry.replay_next0 u_entry.replay_next1 u_entry.replay_next2} {
    attach $flop D [dict get $nets $next]
}

# Holds on the valid terms. The inverter on the input buffer's empty detect
# becomes a NOR with replay_first; fill_empty gains an OR in front of its
# readers.
set input_gate [take_spare NOR2x1_ASAP7_75t_R [location $input_inverter]]
$input_gate setDoNotTouch 0
dict set touched [$input_empty getName] 1
dict set touched [$input_valid getName] 1
odb::dbInst_destroy $input_inverter
attach $input_gate A $input_empty
attach $input_gate B [dict get $nets u_entry.replay_first]
attach $input_gate Y $input_valid

set fill_loads [input_loads $fill_empty]
set fill_gate [take_spare OR2x2_ASAP7_75t_R [centroid [lmap term $fill_loads {$term getInst}]]]
$fill_gate setDoNotTouch 0
set fill_held [new_net u_entry.fill_empty_held]
foreach term $fill_loads {
    attach [$term getInst] [[$term getMTerm] getName] $fill_held
}
attach $fill_gate A $fill_empty
attach $fill_gate B [dict get $nets u_entry.replay_first]
attach $fill_gate Y $fill_held

# Used spares, renamed flops
set listing [open $stage_dir/eco_cells.tsv w]
puts $listing "cell\tmaster\tnet"
foreach inst $used {
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[[output_net $inst] getName]"
}
close $listing
set listing [open $stage_dir/renamed.tsv w]
puts $listing "base\teco"
foreach pair $renamed {
    puts $listing [join $pair \t]
}
close $listing
puts "eco: [llength $used] spares used, [llength [dict keys $touched]] nets touched"

# ----------------------------------------------------------------------------
# Legalization of new and moved cells
# ----------------------------------------------------------------------------
# Every other cell stays locked until repair is done, so only the patch's
# cells and repair's own may move; locked cells go back to PLACED at the end.
set patch_cells [dict create]
foreach inst $used {
    dict set patch_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Wires of touched nets are destroyed and routed anew. All other signal nets
# are kept from the router for this pass and get their own setting back.
set touched_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    lappend touched_nets $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set fenced {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend fenced $net
    }
}
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 0
set markers [finish_route]
puts "eco: $markers router markers after routing [llength $touched_nets] nets"

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Repair may change only the patch's gates and touched nets: every other
# cell is kept from it as well, the counter's flops too, because another
# master would reroute their clock leaf.
set kept_cells {}
foreach inst [$block getInsts] {
    if {(![dict exists $patch_cells [$inst getName]] || [lsearch -exact $losses $inst] >= 0) && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco: slack before repair, setup at SS and hold at FF"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
foreach net $fenced {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: slack after repair, setup at SS and hold at FF"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set markers [finish_route]
set opens [check_wiring]
puts "eco: $markers router markers, $opens wiring faults"

# ----------------------------------------------------------------------------
# Fillers, layout and netlist
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction rules hold one process corner, so one SPEF serves every
# timing corner, as in the base flow.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set cell_gds [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeregfile.*} $stage_dir/final.gds
