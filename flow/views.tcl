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
}
