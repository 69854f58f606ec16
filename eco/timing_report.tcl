# ============================================================================
# timing_report.tcl : routed slack of one corner and mode
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_db $build/final/final.odb
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set tag ${corner}_$mode
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$tag.rpt
report_worst_slack -max -digits 1 > $reports/summary_$tag.rpt
report_worst_slack -min -digits 1 >> $reports/summary_$tag.rpt
report_tns -digits 1 >> $reports/summary_$tag.rpt
report_design_area >> $reports/summary_$tag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$tag.rpt

# Paths through the patch's nets, where the slice has them
set patch_nets {}
if {[file exists $build/final/eco_cells.tsv]} {
    set handle [open $build/final/eco_cells.tsv]
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
        lappend patch_nets [lindex [split $line "\t"] 2]
    }
    close $handle
}
set patch_pins [get_pins -quiet -of_objects [get_nets -quiet $patch_nets]]
if {[llength $patch_pins]} {
    report_checks -path_delay max -through $patch_pins -group_path_count 5 -digits 1 > $reports/patch_setup_$tag.rpt
    report_checks -path_delay min -through $patch_pins -group_path_count 5 -digits 1 > $reports/patch_hold_$tag.rpt
}
