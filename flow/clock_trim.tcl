# ============================================================================
# clock_trim.tcl : partition clock branches trimmed after the tree
# ============================================================================

# Each partition pin is delayed, one buffer at a time on its own leaf net,
# until its registers lie as near their aim as the buffers allow at SS and
# FF together (the larger of the two gaps is least). A partition's registers
# are seen as the clock check sees them: the arrival at its pin, midway
# between early and late, plus the mean insertion from the partition's own
# clock report at that corner. The aim at each corner is the middle of the
# range spanned by the top's mean arrival, the top registers on the
# partition's pins, these two moved by the shift that routing brings
# (below), and the partitions on its pins already trimmed. The partition with the most
# partitions on its pins goes first.
#
# The view's clock tree path arc is not the measure here: it is the latest
# register's insertion with the late derate. In top-route-11, trimmed on
# that arc, the port unit's arc lay 18 ps from its own mean (the slice's 6),
# and the port unit came out 22.5 ps after the top's mean after routing
# while the trim had set it on its aim.
#
# Wires are estimated here from the extraction rules. Against the routed
# database the pins' arrivals came within 4 ps, but the top's mean arrival
# came later, after repair and routing, by 7.5 and 6.2 ps at SS and 4.1 and
# 2.7 ps at FF (top-route-11, and a first run of this trim), so that the
# partitions ended 4 to 8 ps (SS) and 2 to 5 ps (FF) earlier against it
# than trimmed. The aim is moved by that shift. In that first run the
# slice left untrimmed came 16.6 ps before the top's mean at SS, and the
# DRAM returns into it, which go from the die's pins straight to its pins,
# had the least setup slack of the top (+7.4 ps).
set routed_shift {SS 6.0 FF 3.5}
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement

proc mid_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Mean insertion of a partition's registers from its own clock report
proc own_insertion {build_dir master corner} {
    set path $build_dir/final/insertion_$corner.rpt
    if {![file exists $path]} {
        error "cts: $path missing"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line "^Clock insertion of $master at $corner" $text]
        || ![regexp -line {^core_clk\s+registers\s+\d+\s+\S+\s+(\S+)} $text -> mean]} {
        error "cts: no core_clk register insertion of $master at $corner in $path"
    }
    return $mean
}

set trim_corners {SS FF}

# Arrival of a partition's registers at each corner
proc effective {clock_pin master} {
    global trim_corners own_mean
    set result {}
    foreach corner $trim_corners {
        dict set result $corner [expr {[mid_arrival $clock_pin $corner] + [dict get $own_mean $master $corner]}]
    }
    return $result
}

# Aim less arrival at each corner (positive: early), and the larger gap
proc gaps {clock_pin master aim} {
    set arrival [effective $clock_pin $master]
    set result {}
    dict for {corner target} $aim {
        dict set result $corner [expr {$target - [dict get $arrival $corner]}]
    }
    return $result
}

proc cost {gaps} {
    tcl::mathfunc::max {*}[lmap value [dict values $gaps] {expr {abs($value)}}]
}

# Delay helps only where the larger gap is early.
proc worth_delay {gaps} {
    set worst 0.0
    set early 0
    foreach value [dict values $gaps] {
        if {abs($value) > $worst} {
            set worst [expr {abs($value)}]
            set early [expr {$value > 0}]
        }
    }
    return $early
}

# Own reports of each partition, found beside its abstract
set own_mean {}
foreach lef [split $::env(BLOCK_LEFS)] {
    if {$lef eq ""} {
        continue
    }
    set master [file rootname [file tail $lef]]
    foreach corner $trim_corners {
        dict set own_mean $master $corner [own_insertion [file dirname [file dirname $lef]] $master $corner]
    }
}

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------
set register_clock_pin {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
        dict set register_clock_pin $name $pin
    }
}
set register_arrival {}
set top_mean {}
foreach corner $trim_corners {
    set total 0.0
    dict for {name pin} $register_clock_pin {
        set value [mid_arrival $pin $corner]
        dict set register_arrival $corner $name $value
        set total [expr {$total + $value}]
    }
    dict set top_mean $corner [expr {$total / [dict size $register_clock_pin]}]
}

# ----------------------------------------------------------------------------
# Partitions and their neighbours
# ----------------------------------------------------------------------------
set partitions {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[dict exists $partition_views $master]} {
        dict set partitions [$instance getName] $master
    }
}
set trim_order {}
dict for {name master} $partitions {
    set clock_pin {}
    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[sta::is_clock $pin]} {
            set clock_pin $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend data_pins $pin
        }
    }
    set registers {}
    set others {}
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach other [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $data_pins -startpoints_only -flat]] {
        if {[get_property $other is_port]} {
            continue
        }
        set cell_name [get_full_name [get_cells -of_objects $other]]
        if {[dict exists $register_clock_pin $cell_name]} {
            dict set registers $cell_name 1
        } elseif {[dict exists $partitions $cell_name] && $cell_name ne $name} {
            dict set others $cell_name 1
        }
    }
    if {$clock_pin eq "" || ![dict size $registers]} {
        error "cts: $name has no clock pin or no top registers on its pins"
    }
    dict set partition_clock_pin $name $clock_pin
    dict set partition_registers $name [dict keys $registers]
    dict set partition_others $name [dict keys $others]
    lappend trim_order [list $name [dict size $others]]
}
set trim_order [lmap item [lsort -integer -decreasing -index 1 [lsort -index 0 $trim_order]] {lindex $item 0}]

# ----------------------------------------------------------------------------
# Trim of each partition pin
# ----------------------------------------------------------------------------
set trimmed {}
foreach name $trim_order {
    set master [dict get $partitions $name]
    set clock_pin [dict get $partition_clock_pin $name]
    set aim {}
    foreach corner $trim_corners {
        # The top's registers come later after routing; partitions move
        # together.
        set shift [dict get $routed_shift $corner]
        set values [list [expr {[dict get $top_mean $corner] + $shift}]]
        foreach register [dict get $partition_registers $name] {
            lappend values [expr {[dict get $register_arrival $corner $register] + $shift}]
        }
        foreach other [dict get $partition_others $name] {
            if {[dict exists $trimmed $other]} {
                lappend values [dict get $trimmed $other $corner]
            }
        }
        dict set aim $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }

    set gaps [gaps $clock_pin $master $aim]
    set untrimmed $gaps
    set buffers {}
    while {[worth_delay $gaps] && [llength $buffers] < 10} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
            -buffer_name clock_trim_${name}_ -net_name clock_trim_${name}_]
        estimate_parasitics -placement
        set before $gaps
        set gaps [gaps $clock_pin $master $aim]
        if {[worth_delay $gaps]} {
            lappend buffers $buffer
            continue
        }

        # The last step overshoots at some corner: it takes the size and
        # threshold voltage whose larger gap is least, or is left out if
        # none beats the gaps before it.
        set best_cell BUFx2_ASAP7_75t_R
        set best_gaps $gaps
        foreach flavour {R L SL} {
            foreach size {2 3 4 5 6f 8 10 12} {
                set cell BUFx${size}_ASAP7_75t_$flavour
                replace_cell $buffer $cell
                estimate_parasitics -placement
                set trial [gaps $clock_pin $master $aim]
                if {[cost $trial] < [cost $best_gaps]} {
                    set best_cell $cell
                    set best_gaps $trial
                }
            }
        }
        if {[cost $best_gaps] < [cost $before]} {
            replace_cell $buffer $best_cell
            lappend buffers $buffer
            set gaps $best_gaps
        } else {
            remove_buffers $buffer
            set gaps $before
        }
        estimate_parasitics -placement
        break
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    dict set trimmed $name [effective $clock_pin $master]
    puts [format "cts: %s aim %.1f ps at SS and %.1f ps at FF; %+.1f and %+.1f ps against it before trim, %d trim buffers (%s), then %+.1f and %+.1f ps" \
        $name [dict get $aim SS] [dict get $aim FF] \
        [expr {-[dict get $untrimmed SS]}] [expr {-[dict get $untrimmed FF]}] \
        [llength $buffers] [join [lmap buffer $buffers {get_property $buffer ref_name}] " "] \
        [expr {-[dict get $gaps SS]}] [expr {-[dict get $gaps FF]}]]
}

# Back to the platform's estimate for repair.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
