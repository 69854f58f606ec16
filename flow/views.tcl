# ============================================================================
# views.tcl : abstract and timing view of a routed partition
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set views $build/views

read_db $build/final/final.odb
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef

    # The closed layers overhang the top and bottom edges by the rails'
    # 23 nm, which would shut in every pin on the north edge. Obstructions
    # are clipped to the outline.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set handle [open $views/$level.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set in_obstruction 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set x1 [expr {max($x1, 0.0)}]
            set y1 [expr {max($y1, 0.0)}]
            set x2 [expr {min($x2, $width)}]
            set y2 [expr {min($y2, $height)}]
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
        }
        lappend clipped $line
    }
    set handle [open $views/$level.lef w]
    puts -nonewline $handle [join $clipped "\n"]
    close $handle
}
