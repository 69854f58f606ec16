# ============================================================================
# handoff_views.tcl : timing view and abstract of the routed top
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set out_dir $::env(VIEW_DIR)

read_db $build/final/final.odb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer blocks every layer that carries a shape over the whole die. The
# monitor keep-out's routing blockages reach M9 and Pad, so the chip's grid
# above the top layer would be shut out, and the keep-out itself would be
# closed to the monitor. Layers above the top layer are dropped from the
# obstructions, and the keep-out is cut out of the others.

# Pieces of rectangle a that lie outside rectangle b
proc rect_minus {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
        return [list $a]
    }
    set pieces {}
    if {$by1 > $ay1} { lappend pieces [list $ax1 $ay1 $ax2 $by1] }
    if {$by2 < $ay2} { lappend pieces [list $ax1 $by2 $ax2 $ay2] }
    set y1 [expr {max($ay1, $by1)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$bx1 > $ax1} { lappend pieces [list $ax1 $y1 $bx1 $y2] }
    if {$bx2 < $ax2} { lappend pieces [list $bx2 $y1 $ax2 $y2] }
    return $pieces
}

if {$corner eq "SS"} {
    set raw $out_dir/$level.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set die_box [list 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set tech [[ord::get_db] getTech]
    set top_number [[$tech findLayer $::env(TOP_LAYER)] getNumber]

    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set area [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        if {$area ni $keepouts} {
            lappend keepouts $area
        }
    }

    set handle [open $raw]
    set lines [split [read $handle] "\n"]
    close $handle

    set edited {}
    set in_obstruction 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer [$tech findLayer $name]
            set dropped [expr {$layer ne "NULL" && [$layer getNumber] > $top_number}]
            if {$dropped} {
                continue
            }
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            if {$dropped} {
                continue
            }
            lassign $die_box die_x1 die_y1 die_x2 die_y2
            set pieces [list [list [expr {max($x1, $die_x1)}] [expr {max($y1, $die_y1)}] \
                                   [expr {min($x2, $die_x2)}] [expr {min($y2, $die_y2)}]]]
            foreach keepout $keepouts {
                set remaining {}
                foreach piece $pieces {
                    lappend remaining {*}[rect_minus $piece $keepout]
                }
                set pieces $remaining
            }
            foreach piece $pieces {
                lappend edited [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            }
            continue
        }
        lappend edited $line
    }

    set handle [open $out_dir/$level.lef w]
    puts -nonewline $handle [join $edited "\n"]
    close $handle
    file delete $raw
}
