# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set views $build/views
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]

read_db $build/$stage/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
