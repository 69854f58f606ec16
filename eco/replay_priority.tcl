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
# every net of the patch is found from registers of the RTL, from the gates
# that read them, or from the function of the logic in front of them.
proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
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

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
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

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# The one gate that reads every net given, and no more inputs than inputs.
proc gate_reading {nets inputs} {
    set found {}
    foreach term [input_loads [lindex $nets 0]] {
        set inst [$term getInst]
        set read [input_nets $inst]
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

proc midpoint {first second} {
    return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
                 [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}

proc distance {inst point} {
    lassign [location $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# ----------------------------------------------------------------------------
# Cones, supports and values
# ----------------------------------------------------------------------------
# A cone ends at registers, clock gates and macros. A register's value is
# given for Q, so a QN pin reads its inverse.
proc boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

set support_memo [dict create]
proc support {net} {
    set name [$net getName]
    if {[dict exists $::support_memo $name]} {
        return [dict get $::support_memo $name]
    }
    set result [dict create]
    set inst [driver $net]
    if {$inst ne "NULL" && [boundary $inst]} {
        dict set result [$inst getName] 1
    } elseif {$inst ne "NULL"} {
        foreach input [input_nets $inst] {
            set result [dict merge $result [support $input]]
        }
    }
    dict set ::support_memo $name $result
    return $result
}

proc holds_all {net insts} {
    set registers [support $net]
    foreach inst $insts {
        if {![dict exists $registers [$inst getName]]} {
            return 0
        }
    }
    return 1
}

# Nets of the logic in front of the given nets, these included
proc fanin {nets} {
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        set inst [driver $net]
        if {$inst ne "NULL" && ![boundary $inst]} {
            lappend nets {*}[input_nets $inst]
        }
    }
    return $seen
}

# Candidates that no other candidate reads through logic
proc latest {nets} {
    set found {}
    foreach net $nets {
        set later 0
        foreach other $nets {
            if {$other ne $net && [dict exists [fanin [input_nets [driver $other]]] [$net getName]]} {
                set later 1
                break
            }
        }
        if {!$later} {
            lappend found $net
        }
    }
    return $found
}

# Candidates that read no other candidate through logic
proc earliest {nets} {
    set found {}
    foreach net $nets {
        set cone [fanin [input_nets [driver $net]]]
        set earlier 1
        foreach other $nets {
            if {$other ne $net && [dict exists $cone [$other getName]]} {
                set earlier 0
                break
            }
        }
        if {$earlier} {
            lappend found $net
        }
    }
    return $found
}

proc the_one {what nets} {
    if {[llength $nets] != 1} {
        error "eco: [llength $nets] nets found for $what: [lmap net $nets {$net getName}]"
    }
    return [lindex $nets 0]
}

# Output functions of the kit's cells, as Tcl expressions over v(PIN)
set function_memo [dict create]
proc cell_function {master pin} {
    set key $master/$pin
    if {![dict exists $::function_memo $key]} {
        set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        if {$text eq ""} {
            error "eco: no function for $key"
        }
        set text [string map {* " && " + " || "} $text]
        regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
        dict set ::function_memo $key $text
    }
    return [dict get $::function_memo $key]
}

# Three-valued: 0, 1 or X where registers outside the values leave it open.
# Nets may be given values of their own.
proc evaluate {net values {nets {}}} {
    set ::evaluate_memo $nets
    set ::evaluate_values $values
    return [evaluate_net $net]
}

proc evaluate_net {net} {
    set name [$net getName]
    if {[dict exists $::evaluate_memo $name]} {
        return [dict get $::evaluate_memo $name]
    }
    set term [driver_term $net]
    set result X
    if {$term ne "NULL"} {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[boundary $inst]} {
            if {[dict exists $::evaluate_values [$inst getName]]} {
                set q [dict get $::evaluate_values [$inst getName]]
                set result [expr {$pin eq "QN" ? !$q : $q}]
            }
        } else {
            set result [evaluate_cell $inst $pin]
        }
    }
    dict set ::evaluate_memo $name $result
    return $result
}

proc evaluate_cell {inst pin} {
    set formula [cell_function [[$inst getMaster] getName] $pin]
    set open {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set input [[$term getMTerm] getName]
        set value [expr {[$term getNet] eq "NULL" ? "X" : [evaluate_net [$term getNet]]}]
        if {$value eq "X"} {
            lappend open $input
        } else {
            set v($input) $value
        }
    }
    set results {}
    for {set choice 0} {$choice < (1 << [llength $open])} {incr choice} {
        foreach input $open position [lsearch -all $open *] {
            set v($input) [expr {($choice >> $position) & 1}]
        }
        lappend results [expr [subst -nocommands $formula]]
    }
    set results [lsort -unique $results]
    return [expr {[llength $results] == 1 ? [lindex $results 0] : "X"}]
}

proc expect_value {what net values value} {
    set result [evaluate $net $values]
    if {$result ne $value} {
        error "eco: [$net getName] taken for $what gives $result, not $value"
    }
}

proc values_of {insts value} {
    set values [dict create]
    foreach inst $insts {
        dict set values [$inst getName] $value
    }
    return $values
}

# ----------------------------------------------------------------------------
# Registers of the RTL
# ----------------------------------------------------------------------------
set input_flops  [registers u_entry.u_input_buffer.count]
set fill_flops   [registers u_dram.u_fill_queue.count]
set queue_flops  [registers u_waiter.u_queue.count]
set quiet_flops  [registers u_entry.quiet_count]
set stage_flop   [find_cell {u_waiter.r2_valid$_SDFF_PP0_}]
set slot_flops   [registers u_fetch_add.write_wait]
set slot_valid   [find_cell {u_fetch_add.f3_valid$_SDFFE_PP0P_}]
set busy_flops   [registers u_tracker.busy]
set sent_flop    [lindex [registers u_response.last_sent] 0]

set input_count  [lmap inst $input_flops {pin_net $inst QN}]
set fill_count   [lmap inst $fill_flops {pin_net $inst QN}]
set queue_count  [lmap inst $queue_flops {pin_net $inst QN}]
set quiet_count  [lmap inst $quiet_flops {pin_net $inst QN}]
set replay_stage [pin_net $stage_flop QN]

# ----------------------------------------------------------------------------
# Entry-mux terms
# ----------------------------------------------------------------------------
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

# replay_take is the first net on the way into the replay queue's count
# that joins the link, the input buffer, the fill queue and the replay
# source. It is low while the link is quiet.
set queue_cone [fanin [lmap flop $queue_flops {pin_net $flop D}]]
set take_registers [concat $quiet_flops $input_flops $fill_flops $queue_flops [list $stage_flop]]
set found {}
foreach net [dict values $queue_cone] {
    if {[holds_all $net $take_registers]} {
        lappend found $net
    }
}
set replay_take [the_one replay_take [earliest $found]]
expect_value replay_take $replay_take [dict create [[lindex $quiet_flops 4] getName] 0] 0

# The write-slot hold is the last net in front of replay_take that is low
# while write_wait is below 3 or no sum waits in F3. The tracker's free flag
# is the last net there that reads every busy bit and nothing else, low
# with all of them set and high with one clear.
set take_cone [fanin [input_nets [driver $replay_take]]]
set slot_idle [values_of $slot_flops 0]
set slot_empty [dict create [$slot_valid getName] 0]
set all_busy [values_of $busy_flops 1]
set one_free [dict create [[lindex $busy_flops 0] getName] 0]
set found_slot {}
set found_free {}
foreach net [dict values $take_cone] {
    if {[driver $net] eq "NULL" || [boundary [driver $net]]} {
        continue
    }
    if {[holds_all $net $slot_flops] && [evaluate $net $slot_idle] eq "0" && [evaluate $net $slot_empty] eq "0"} {
        lappend found_slot $net
    }
    set registers [dict keys [support $net]]
    if {[llength $registers] == [llength $busy_flops] && [holds_all $net $busy_flops]
            && [evaluate $net $all_busy] eq "0" && [evaluate $net $one_free] eq "1"} {
        lappend found_free $net
    }
}
set write_slot_hold [the_one write_slot_hold [latest $found_slot]]
set tracker_available [the_one tracker_available [latest $found_free]]

# fill_take is found as replay_take is, on the way into the fill queue's
# count, where it also reads the write-slot hold.
set fill_cone [fanin [lmap flop $fill_flops {pin_net $flop D}]]
set take_registers [concat $quiet_flops $fill_flops $slot_flops]
set found {}
foreach net [dict values $fill_cone] {
    if {[holds_all $net $take_registers]} {
        lappend found $net
    }
}
set fill_take [the_one fill_take [earliest $found]]
set link_quiet [dict create [[lindex $quiet_flops 4] getName] 0]
set fill_take_low [evaluate $fill_take $link_quiet]
if {$fill_take_low ni {0 1}} {
    error "eco: [$fill_take getName] taken for fill_take is open while the link is quiet"
}
set fill_take_cone [fanin [list $fill_take]]

# The hold's inverse: the input of its inverter, else a new inverter
set slot_driver [driver $write_slot_hold]
if {[string match INV* [[$slot_driver getMaster] getName]]} {
    set write_slot_free [lindex [input_nets $slot_driver] 0]
} else {
    set write_slot_free ""
}

# ----------------------------------------------------------------------------
# Response grant
# ----------------------------------------------------------------------------
# last_sent[0] is read by its own next-state gate, by the next stage of its
# scan chain and by the grant. Only the grant's readers take the masked
# value, directly from QN or behind an inverter.
set sent_n [pin_net $sent_flop QN]
set sent_next [driver [pin_net $sent_flop D]]
set grant_readers_n {}
set grant_readers {}
foreach term [input_loads $sent_n] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$inst eq $sent_next || $pin eq "SI"} {
        continue
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
        foreach load [input_loads [output_net $inst]] {
            if {[$load getInst] ne $sent_next} {
                lappend grant_readers $load
            }
        }
    } else {
        lappend grant_readers_n $term
    }
}
if {![llength $grant_readers_n] && ![llength $grant_readers]} {
    error "eco: no grant gate reads [$sent_flop getName]"
}

puts "eco: input_valid [$input_valid getName], fill_empty [$fill_empty getName],\
    link_ready [$link_ready getName], replay_take [$replay_take getName],\
    write_slot_hold [$write_slot_hold getName], tracker_available [$tracker_available getName],\
    fill_take [$fill_take getName] ([expr {$fill_take_low ? "low-true" : "high-true"}])"
puts "eco: grant reads last_sent\[0\] at [lmap term [concat $grant_readers_n $grant_readers] {
    format %s/%s [[$term getInst] getName] [[$term getMTerm] getName]}]"

# ----------------------------------------------------------------------------
# Spares and new cells
# ----------------------------------------------------------------------------
# A spare farther than spare_reach from where its pins lie would cost more
# wire than a new cell placed there.
set spare_reach 25.0
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^eco_spare_(\w+_ASAP7_75t_R)_\d+$} [$inst getName] -> master]} {
        dict lappend spares $master $inst
    }
}

# Touched nets are rerouted; the names are kept because tie nets go.
set touched {}
set used {}
set added {}

proc nearest_spare {master point} {
    set best NULL
    if {[dict exists $::spares $master]} {
        foreach inst [dict get $::spares $master] {
            if {$best eq "NULL" || [distance $inst $point] < [distance $best $point]} {
                set best $inst
            }
        }
    }
    return $best
}

proc take_spare {master point} {
    set best [nearest_spare $master $point]
    if {$best eq "NULL"} {
        error "eco: no spare $master left"
    }
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
    lappend ::used $best
    return $best
}

proc new_cell {master point name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name not created"
    }
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# The nearest spare within reach, else a new cell at the point
proc place_gate {master point name} {
    set best [nearest_spare $master $point]
    if {$best ne "NULL" && [distance $best $point] <= $::spare_reach} {
        return [take_spare $master $point]
    }
    return [new_cell $master $point $name]
}

# Cells and nets kept from repair are opened for the edit alone.
proc attach {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $term disconnect
    }
    odb::dbITerm_connect $term $net
    dict set ::touched [$net getName] 1
    foreach object $kept {
        $object setDoNotTouch 1
    }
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

# The flops take the fastest threshold voltage of the same footprint, so
# that their pins and clock wiring stay: replay_first starts at them and
# the response queue reads it 40 um away.
foreach flop $losses {
    $flop swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
}
set flop_point [centroid $losses]

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# Mapped by hand: the new synthesis renames every gate of u_entry, so a
# grafted difference would be the whole module. The patch holds terms that
# the routed gates read: input_valid, fill_valid and the write-slot hold
# while the replay goes first, and fill_take while an entry is free as well.
# The existing logic then yields the patched takes, reserves and s1_valid.
#
# Rows: output net, cell, input pins and their nets, place to aim at.
set nets [dict create \
    queue0_n [lindex $queue_count 0] queue1_n [lindex $queue_count 1] queue2_n [lindex $queue_count 2] \
    stage_n $replay_stage loss0_n $loss0_n loss1_n $loss1_n loss2_n $loss2_n \
    link_ready $link_ready replay_take $replay_take tracker_available $tracker_available \
    write_slot_hold $write_slot_hold fill_empty $fill_empty sent_n $sent_n]

# The waiter's backlog is in_flight >= 3, with in_flight the queue count
# plus r2_valid. A backlog implies replay_valid, so replay_first needs no
# second AND with it. The response queue, 40 um away, gets a copy of
# replay_first of its own, and the counter reads the loss flops through
# buffers, so that the flops drive little more than replay_first.
set rows {
    {u_entry.replay_queue_low     NAND2x1 {A queue0_n B queue1_n}                      queue}
    {u_entry.replay_queue_high    NAND2x1 {A queue2_n B stage_n}                       queue}
    {u_entry.replay_valid         OR2x2   {A u_entry.replay_queue_low B u_entry.replay_queue_high} flops}
    {u_waiter.replay_flight_low   AO21x1  {A1 queue0_n A2 stage_n B queue1_n}          queue}
    {u_waiter.replay_backlog      NAND2x1 {A queue2_n B u_waiter.replay_flight_low}    queue}
    {u_entry.replay_losses_low    NAND2x1 {A loss1_n B loss0_n}                        flops}
    {u_entry.replay_losses_full   NOR2x1  {A loss2_n B u_entry.replay_losses_low}      flops}
    {u_entry.replay_first         AO21x1  {A1 u_entry.replay_losses_full A2 u_entry.replay_valid B u_waiter.replay_backlog} entry}
    {u_response.pipe_first        AO21x1  {A1 u_entry.replay_losses_full A2 u_entry.replay_valid B u_waiter.replay_backlog} entry}
    {u_entry.replay_count0_n      BUFx2   {A loss0_n}                                  flops}
    {u_entry.replay_count1_n      BUFx2   {A loss1_n}                                  flops}
    {u_entry.replay_open          NOR2x1  {A u_entry.replay_first B replay_take}        flops}
    {u_entry.replay_loss_n        NAND2x1 {A link_ready B u_entry.replay_open}         flops}
    {u_entry.replay_loss          INVx1   {A u_entry.replay_loss_n}                    flops}
    {u_entry.replay_carry1        NOR2x1  {A u_entry.replay_loss_n B u_entry.replay_count0_n} flops}
    {u_entry.replay_losses_both   NOR2x1  {A u_entry.replay_count0_n B u_entry.replay_count1_n} flops}
    {u_entry.replay_carry2        AND2x2  {A u_entry.replay_loss B u_entry.replay_losses_both} flops}
    {u_entry.replay_sum0_n        XOR2x1  {A u_entry.replay_count0_n B u_entry.replay_loss} flops}
    {u_entry.replay_sum1_n        XOR2x1  {A u_entry.replay_count1_n B u_entry.replay_carry1} flops}
    {u_entry.replay_sum2_n        XOR2x1  {A loss2_n B u_entry.replay_carry2}          flops}
    {u_entry.replay_keep_n        NAND2x1 {A reset_n B u_entry.replay_valid}           flops}
    {u_entry.replay_next0         NOR2x1  {A u_entry.replay_sum0_n B u_entry.replay_keep_n} flops}
    {u_entry.replay_next1         NOR2x1  {A u_entry.replay_sum1_n B u_entry.replay_keep_n} flops}
    {u_entry.replay_next2         NOR2x1  {A u_entry.replay_sum2_n B u_entry.replay_keep_n} flops}
    {u_entry.fill_empty_held      OR2x2   {A fill_empty B u_entry.replay_first}        fill}
    {u_entry.write_slot_held      NOR2x1  {A write_slot_free B u_entry.replay_first}   slot}
    {u_response.last_sent_open_n  OR2x2   {A sent_n B u_response.pipe_first}          grant}
    {u_response.last_sent_open    NOR2x1  {A sent_n B u_response.pipe_first}          grant}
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

# fill_take itself reads the true fill_valid and write-slot hold, and is
# held only while a tracker entry is free. Every other reader of the two,
# in the input and replay terms, sees them held while the replay goes
# first: the replay term multiplies in tracker_available itself, and the
# input is held then anyway. So the late tracker flag meets only the last
# gate of fill_take, and a reader of fill_take that the input hold alone
# settles keeps the base net, since the two differ only while that hold is
# on.
proc readers_outside {net cone} {
    set readers {}
    foreach term [input_loads $net] {
        set inst [$term getInst]
        if {[boundary $inst] || ![dict exists $cone [[output_net $inst] getName]]} {
            lappend readers $term
        }
    }
    return $readers
}
set slot_readers [readers_outside $write_slot_hold $fill_take_cone]
set fill_readers [readers_outside $fill_empty $fill_take_cone]
set take_readers {}
foreach term [input_loads $fill_take] {
    if {[evaluate [output_net [$term getInst]] {} [dict create [$input_valid getName] 0]] eq "X"} {
        lappend take_readers $term
    }
}

# Where a buffer repeats fill_take to its readers, the readers that the
# late tracker flag would make miss setup behind it are found once the
# patch is placed.
set take_repeated ""
if {[llength $take_readers] == 1 && [string match BUF* [[[[lindex $take_readers 0] getInst] getMaster] getName]]} {
    set take_repeated [output_net [[lindex $take_readers 0] getInst]]
}
puts "eco: fill_take held for [llength $take_readers] of its [llength [input_loads $fill_take]] readers"
set points [dict create \
    queue [midpoint [centroid [concat [lmap net $queue_count {driver $net}] [list [driver $replay_stage]]]] $flop_point] \
    flops $flop_point entry $entry_point \
    fill [centroid [lmap term $fill_readers {$term getInst}]] \
    slot [centroid [lmap term $slot_readers {$term getInst}]] \
    take [centroid [concat [list [driver $fill_take]] [lmap term $take_readers {$term getInst}]]] \
    grant [centroid [lmap term [concat $grant_readers_n $grant_readers] {$term getInst}]]]

if {$write_slot_free eq ""} {
    set inverter [place_gate INVx1_ASAP7_75t_R [dict get $points slot] eco_write_slot_free]
    $inverter setDoNotTouch 0
    set write_slot_free [new_net u_entry.write_slot_free]
    attach $inverter A $write_slot_hold
    attach $inverter Y $write_slot_free
}
dict set nets write_slot_free $write_slot_free

# Cells for the rows, spares nearest first to where their pins lie
set cells {}
foreach row $rows {
    lassign $row net_name kind pins aim
    set name eco_[string map {. _} $net_name]
    dict set cells $net_name [place_gate ${kind}_ASAP7_75t_R [dict get $points $aim] $name]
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

# ----------------------------------------------------------------------------
# Holds and the grant
# ----------------------------------------------------------------------------
# The inverter on the input buffer's empty detect becomes a NOR with
# replay_first.
set input_gate [place_gate NOR2x1_ASAP7_75t_R [location $input_inverter] eco_u_entry_input_valid]
$input_gate setDoNotTouch 0
dict set touched [$input_empty getName] 1
dict set touched [$input_valid getName] 1
odb::dbInst_destroy $input_inverter
attach $input_gate A $input_empty
attach $input_gate B [dict get $nets u_entry.replay_first]
attach $input_gate Y $input_valid

foreach term $fill_readers {
    attach [$term getInst] [[$term getMTerm] getName] [dict get $nets u_entry.fill_empty_held]
}

# fill_take without a free tracker entry while the replay goes first
set first_net [dict get $nets u_entry.replay_first]
set take_point [dict get $points take]
if {$fill_take_low} {
    set take_gate [place_gate AO21x1_ASAP7_75t_R $take_point eco_u_entry_fill_take_n]
    set take_held [new_net u_entry.fill_take_n]
    $take_gate setDoNotTouch 0
    attach $take_gate A1 $first_net
    attach $take_gate A2 $tracker_available
    attach $take_gate B $fill_take
} else {
    set block_gate [place_gate NAND2x1_ASAP7_75t_R $take_point eco_u_entry_fill_open]
    set take_gate [place_gate AND2x2_ASAP7_75t_R $take_point eco_u_entry_fill_take]
    set take_open [new_net u_entry.fill_open]
    set take_held [new_net u_entry.fill_take]
    $block_gate setDoNotTouch 0
    $take_gate setDoNotTouch 0
    attach $block_gate A $first_net
    attach $block_gate B $tracker_available
    attach $block_gate Y $take_open
    attach $take_gate A $fill_take
    attach $take_gate B $take_open
}
attach $take_gate Y $take_held
foreach term $take_readers {
    attach [$term getInst] [[$term getMTerm] getName] $take_held
}
foreach term $slot_readers {
    attach [$term getInst] [[$term getMTerm] getName] [dict get $nets u_entry.write_slot_held]
}
foreach term $grant_readers_n {
    attach [$term getInst] [[$term getMTerm] getName] [dict get $nets u_response.last_sent_open_n]
}
foreach term $grant_readers {
    attach [$term getInst] [[$term getMTerm] getName] [dict get $nets u_response.last_sent_open]
}

# ----------------------------------------------------------------------------
# Legalization of new and moved cells
# ----------------------------------------------------------------------------
# Every other cell stays locked until repair is done, so only the patch's
# cells and repair's own may move; locked cells go back to PLACED at the end.
set locked {}
proc legalize {} {
    set patch_cells [dict create]
    foreach inst [concat $::used $::added] {
        dict set patch_cells [$inst getName] 1
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $patch_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    detailed_placement
    check_placement
}
legalize

# ----------------------------------------------------------------------------
# Cells and nets kept from repair
# ----------------------------------------------------------------------------
# Repair may change only the patch's gates and touched nets: every other
# cell and net is kept from it, the counter's flops too, because another
# size would reroute their clock leaf.
proc keep_others {} {
    set patch_cells [dict create]
    foreach inst [concat $::used $::added] {
        dict set patch_cells [$inst getName] 1
    }
    foreach inst [$::block getInsts] {
        if {(![dict exists $patch_cells [$inst getName]] || [lsearch -exact $::losses $inst] >= 0) && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::kept_cells $inst
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $::touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend ::fenced $net
        }
    }
}
set kept_cells {}
set fenced {}
keep_others

# ----------------------------------------------------------------------------
# Readers of the held fill_take
# ----------------------------------------------------------------------------
# A reader that misses setup on estimated wires behind fill_take's buffer
# gets a hold gate of its own, a new cell of the fast threshold voltage
# beside it, since the tracker flag leaves no time for the buffer or for a
# spare's slow gate.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$take_repeated ne ""} {
    estimate_parasitics -placement
    set late {}
    foreach term [input_loads $take_repeated] {
        if {[get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slack_max] < 0} {
            lappend late $term
        }
    }
    foreach term $late {
        set index [lsearch -exact $late $term]
        set master [dict get {AO21 AO21x2_ASAP7_75t_SL AND2 AND2x4_ASAP7_75t_SL} [string range [[$take_gate getMaster] getName] 0 3]]
        set clone [new_cell $master [location [$term getInst]] eco_u_entry_fill_take_$index]
        foreach input [$take_gate getITerms] {
            if {[$input isInputSignal]} {
                attach $clone [[$input getMTerm] getName] [$input getNet]
            }
        }
        set held [new_net [$take_held getName]_$index]
        attach $clone Y $held
        attach [$term getInst] [[$term getMTerm] getName] $held
    }
    puts "eco: [llength $late] readers of [$take_repeated getName] take a hold gate of their own"
    legalize
    keep_others
}

# Used spares, new cells, renamed flops
set listing [open $stage_dir/eco_cells.tsv w]
puts $listing "cell\tmaster\tnet\tkind"
foreach inst [concat $used $added] {
    set kind [expr {[lsearch -exact $added $inst] >= 0 ? "added" : "spare"}]
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[[output_net $inst] getName]\t$kind"
}
close $listing
set listing [open $stage_dir/renamed.tsv w]
puts $listing "base\teco"
foreach pair $renamed {
    puts $listing [join $pair \t]
}
close $listing
puts "eco: [llength $used] spares used, [llength $added] cells added, [llength [dict keys $touched]] nets touched"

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
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 0
set markers [finish_route]
puts "eco: $markers router markers after routing [llength $touched_nets] nets"

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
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
