# ============================================================================
# flat_timing.tcl : a level timed flat with its partitions
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set inputs     $::env(FLAT_INPUTS)
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
set modes      {func shift}
set reports    $build/$corner
set started    [clock seconds]
file mkdir $reports

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A partition whose Liberty view is loaded (BLOCK_LIBS) stays a cell, which
# gives the level's own timing. The others are read as netlists.
set flat_partitions {}
foreach partition $partitions {
    if {[llength [get_lib_cells -quiet */$partition]] == 0} {
        lappend flat_partitions $partition
        read_verilog $inputs/$partition.v
    }
}
read_verilog $inputs/$level.v
link_design -hier $level

# Copies of each partition, taken from the level's netlist so that none is
# left without parasitics
set channel [open $inputs/$level.v]
set netlist [read $channel]
close $channel
set instances [dict create]
set viewed [dict create]
foreach partition $partitions {
    set found [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" $netlist]
    if {[llength $found] == 0} {
        error "flat_timing: $level.v holds no instance of $partition"
    }
    foreach {match instance} $found {
        if {$partition in $flat_partitions} {
            dict set instances $instance $partition
        } else {
            dict set viewed $instance $partition
        }
    }
}
unset netlist

# ----------------------------------------------------------------------------
# Constraints of both modes
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    set MODE $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # The register files inside the banks have a typical view only. The bank's
    # constraints derate them and the top's do not, so the derate is repeated
    # here.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]
}

set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read after the constraints, because a load set later is timed wrongly until
# the parasitics are read again.
read_spef $inputs/$level.spef
dict for {instance partition} $instances {
    read_spef -path $instance $inputs/$partition.spef
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc pin_or_port {name} {
    if {[string first / $name] < 0} {
        return [get_ports -quiet $name]
    }
    return [get_pins -quiet $name]
}

# A driver is loaded when its net reaches another pin or a port.
proc is_loaded {name} {
    set object [pin_or_port $name]
    if {$object eq ""} {
        error "flat_timing: no pin or port $name"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    return [expr {$others > 0}]
}

# Worst slack in ps over the paths selected, or "-" where there are none
proc worst {mode delay args} {
    set slack ""
    foreach end [find_timing_paths -scenes $mode -path_delay $delay -group_path_count 1 {*}$args] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# ----------------------------------------------------------------------------
# Pending items
# ----------------------------------------------------------------------------
# Rows of this check have the key LEVEL:flat or LEVEL:flat:ITEM, where ITEM
# is setup/MODE/CORNER or hold/MODE/CORNER and may hold *.
set pending_file $::env(PENDING_FILE)
set pending {}
foreach line [read_lines $pending_file] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split [lindex [regexp -inline {^\S+} $line] 0] :]
    if {[lindex $fields 1] ne "flat" || ![string match [lindex $fields 0] $level]} {
        continue
    }
    if {[llength $fields] > 3 || ![regexp {^\S+\s+\S} $line]} {
        error "flat_timing: $pending_file has a flat row with a bad key or no reason: $line"
    }
    lappend pending [lindex $fields 2]
}

proc is_pending {item} {
    foreach pattern $::pending {
        if {$pattern eq "" || [string match $pattern $item]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Parasitics check
# ----------------------------------------------------------------------------
# Drivers of loaded nets must be annotated. A driver whose net has no load,
# such as a spare output of a full adder or of a register file, has nothing
# to time and is only counted.
report_parasitic_annotation -report_unannotated > $reports/parasitics.rpt

set counts {}
set missing {}
set unloaded 0
foreach line [read_lines $reports/parasitics.rpt] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[is_loaded $name]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    } elseif {$line ne ""} {
        error "flat_timing: unread line in parasitics.rpt: $line"
    }
}
if {[dict size $counts] != 2} {
    error "flat_timing: parasitics.rpt gives no count of unannotated drivers"
}
if {[llength $missing] + $unloaded != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
    error "flat_timing: parasitics.rpt lists other drivers than it counts"
}

set channel [open $reports/unannotated.rpt w]
puts $channel [join $missing \n]
close $channel

set failures {}
if {[llength $missing]} {
    lappend failures "[llength $missing] loaded nets without parasitics"
}

# ----------------------------------------------------------------------------
# Units of the hierarchy
# ----------------------------------------------------------------------------
# Each partition copy and the level's own cells form a unit. Paths are
# summed up inside each unit and through each copy's boundary.
set unit_cells [dict create $level {}]
foreach instance [dict keys $instances] {
    dict set unit_cells $instance {}
}
foreach cell [get_cells * -filter "is_hierarchical == 0"] {
    set prefix [lindex [split [get_full_name $cell] /] 0]
    if {[dict exists $instances $prefix]} {
        dict lappend unit_cells $prefix $cell
    } elseif {![dict exists $viewed $prefix]} {
        dict lappend unit_cells $level $cell
    }
}

set boundary [dict create]
set all_boundary {}
foreach instance [dict keys $instances] {
    foreach direction {input output} {
        set pins [get_pins $instance/* -filter "direction == $direction"]
        dict set boundary $instance $direction $pins
        lappend all_boundary {*}$pins
    }
}

# ----------------------------------------------------------------------------
# Runs to compare with
# ----------------------------------------------------------------------------
# FLAT_REFERENCE holds the units.tsv of each partition timed alone
# (PARTITION/CORNER) and of this level timed with the partitions' views
# (LEVEL_views/CORNER).
set reference [dict create]
if {[info exists ::env(FLAT_REFERENCE)] && [dict size $instances]} {
    set wanted [dict create ${level}_views [list "all paths" "from input ports" "to output ports" "inside $level"]]
    foreach partition $flat_partitions {
        dict set wanted $partition [list "inside $partition"]
    }
    dict for {name labels} $wanted {
        set path $::env(FLAT_REFERENCE)/$name/$corner/units.tsv
        if {![file exists $path]} {
            error "flat_timing: no run to compare with in $path"
        }
        foreach line [read_lines $path] {
            lassign [split $line \t] mode label setup hold
            if {$label in $labels} {
                dict set reference $mode $label [list $setup $hold]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Each mode
# ----------------------------------------------------------------------------
if {[dict size $instances]} {
    set title "Flat timing of $level"
} elseif {[dict size $viewed]} {
    set title "Timing of $level with the partitions' views"
} else {
    set title "Timing of $level alone"
}

set summary {}
set open {}
set units_file [open $reports/units.tsv w]
foreach mode $modes {
    set_mode $mode
    set prefix $reports/$mode

    # Path reports
    report_checks -scenes $mode -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -scenes $mode -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
    if {[llength $all_boundary]} {
        report_checks -scenes $mode -path_delay max -through $all_boundary -group_path_count 20 -sort_by_slack -digits 1 > $prefix.boundary_setup.rpt
        report_checks -scenes $mode -path_delay min -through $all_boundary -group_path_count 20 -sort_by_slack -digits 1 > $prefix.boundary_hold.rpt
    }

    # Unconstrained endpoints
    # check_setup also names inputs that drive nothing, and register inputs
    # bounded only by set_max_delay (the reset synchronizers' first stages).
    # Neither is a gap, so an endpoint counts only if no path to it is timed.
    check_setup -verbose > $prefix.check_setup.rpt
    set section ""
    set warnings {}
    set unconstrained {}
    set bounded 0
    set unused 0
    foreach line [read_lines $prefix.check_setup.rpt] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
            set section $what
            if {![string match "unconstrained endpoint*" $what]} {
                lappend warnings "$count $what"
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {![string match "unconstrained endpoint*" $section]} {
                continue
            }
            set object [pin_or_port $name]
            if {$object eq ""} {
                error "flat_timing: no pin or port $name in $mode.check_setup.rpt"
            }
            if {[string first / $name] < 0 && [get_property $object direction] eq "input" && ![is_loaded $name]} {
                incr unused
            } elseif {[llength [find_timing_paths -scenes $mode -path_delay min_max -to $object]]} {
                incr bounded
            } else {
                lappend unconstrained $name
            }
        } elseif {$line ne ""} {
            error "flat_timing: unread line in $mode.check_setup.rpt: $line"
        }
    }
    if {[llength $unconstrained]} {
        lappend failures "$mode: [llength $unconstrained] unconstrained endpoints"
    }

    # Whole level
    set scene [sta::find_scene $mode]
    set totals [dict create]
    foreach {delay check} {max setup min hold} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
        set failing 0
        foreach end [find_timing_paths -scenes $mode -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $end slack] < 0} {
                incr failing
            }
        }
        if {$failing >= 10000} {
            set failing "10000 or more"
        }
        set item $check/$mode/$corner
        set state met
        if {$slack < 0} {
            if {[is_pending $item]} {
                set state pending
                lappend open $item
            } else {
                set state FAIL
                lappend failures "$item not pending"
            }
        }
        dict set totals $check [list [format %.1f $slack] [format %.1f $tns] $failing $state]
    }

    # Units and boundaries
    set unit_rows [list [list "all paths" [lindex [dict get $totals setup] 0] [lindex [dict get $totals hold] 0]]]
    set input_ports [all_inputs -no_clocks]
    lappend unit_rows [list "from input ports" [worst $mode max -from $input_ports] [worst $mode min -from $input_ports]]
    lappend unit_rows [list "to output ports" [worst $mode max -to [all_outputs]] [worst $mode min -to [all_outputs]]]
    dict for {unit cells} $unit_cells {
        lappend unit_rows [list "inside $unit" [worst $mode max -from $cells -to $cells] [worst $mode min -from $cells -to $cells]]
    }
    dict for {instance directions} $boundary {
        foreach {direction label} {input into output "out of"} {
            set pins [dict get $directions $direction]
            lappend unit_rows [list "$label $instance" [worst $mode max -through $pins] [worst $mode min -through $pins]]
        }
    }
    foreach row $unit_rows {
        puts $units_file [join [concat $mode $row] \t]
    }

    # Each copy's own run, and the level's own run with the partitions'
    # views, sit beside the flat figures.
    set compared {}
    foreach row $unit_rows {
        set label [lindex $row 0]
        set source $label
        if {[regexp {^inside (\S+)$} $label -> unit] && [dict exists $instances $unit]} {
            set source "inside [dict get $instances $unit]"
        }
        set alone {- -}
        if {[dict exists $reference $mode $source]} {
            set alone [dict get $reference $mode $source]
        }
        lappend compared [concat $row $alone]
    }

    # Summary
    set text {}
    lappend text [string repeat = 64]
    lappend text "$title, corner $corner, mode $mode"
    lappend text [string repeat = 64]
    lappend text [format "%-30s %14s %14s" "" setup hold]
    foreach {label index} {"worst slack (ps)" 0 "TNS (ps)" 1 "failing endpoints" 2 "state" 3} {
        lappend text [format "%-30s %14s %14s" $label [lindex [dict get $totals setup] $index] [lindex [dict get $totals hold] $index]]
    }
    lappend text ""
    if {[dict size $reference]} {
        lappend text [format "%-30s %14s %14s %14s %14s" "worst slack of paths (ps)" setup hold "setup alone" "hold alone"]
        foreach row $compared {
            lappend text [format "%-30s %14s %14s %14s %14s" {*}$row]
        }
    } else {
        lappend text [format "%-30s %14s %14s" "worst slack of paths (ps)" setup hold]
        foreach row $unit_rows {
            lappend text [format "%-30s %14s %14s" {*}$row]
        }
    }
    lappend text ""
    lappend text [format "%-30s %14s" "loaded nets unannotated" [llength $missing]]
    lappend text [format "%-30s %14s" "unloaded drivers unannotated" $unloaded]
    lappend text [format "%-30s %14s" "unconstrained endpoints" [llength $unconstrained]]
    lappend text [format "%-30s %14s" "endpoints bounded only" $bounded]
    lappend text [format "%-30s %14s" "inputs that drive nothing" $unused]
    foreach warning $warnings {
        lappend text "check_setup: $warning"
    }
    foreach name [lrange $unconstrained 0 9] {
        lappend text "unconstrained: $name"
    }
    lappend text ""
    set text [join $text \n]
    puts $text
    append summary $text \n
}

close $units_file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
close $channel
append summary [format "run time %d s, peak memory %.1f GB\n" [expr {[clock seconds] - $started}] [expr {$peak / 1048576.0}]]

if {[llength $failures]} {
    append summary "FAIL: [join $failures {; }]\n"
} elseif {[llength $open]} {
    append summary "OPEN: pending [join $open {, }]\n"
} else {
    append summary "PASS\n"
}
set channel [open $reports/summary.txt w]
puts -nonewline $channel $summary
close $channel
puts [lindex [split [string trimright $summary] \n] end]

if {[llength $failures]} {
    exit 1
}
