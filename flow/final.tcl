# ============================================================================
# final.tcl : hand-off layout, netlist, parasitics and GDS
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/final
file mkdir $stage_dir

read_db $build/eco/eco.odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Each threshold voltage has its own implant, so gaps get fillers of every
# flavour.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef

# One corner a session: with SS and FF loaded together, the port unit's
# output budgets read 10 ps worse than SS alone. FF follows in a session of
# its own (corner_report.tcl). The SDC follows the parasitics, because its
# port budgets count from the clock pins' extracted latencies.
read_spef $stage_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $stage_dir/final.sdc

# ----------------------------------------------------------------------------
# Reports at SS on extracted wires
# ----------------------------------------------------------------------------
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_cell_usage > $reports/cells.rpt
check_setup -verbose > $reports/check_setup.rpt

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set supplies [open $reports/supplies.rpt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/supply_$net.rpt} message]} {
        puts $supplies "supply $net: faults ($message)"
    } else {
        puts $supplies "supply $net: connected"
    }
}
close $supplies

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The register files have an abstract only; their layout is the kit's own
# concern, so the merge lets them stay empty.
set cell_gds [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set blocks {}
foreach block_gds [split [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : ""}]] {
    if {$block_gds ne ""} {
        lappend cell_gds $block_gds
        lappend blocks [file tail [file dirname [file dirname $block_gds]]]
    }
}
set gds_args [list -tech $platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeregfile.*}]
if {[llength $blocks]} {
    lappend gds_args -blocks $blocks
}
write_gds {*}$gds_args $stage_dir/final.gds
