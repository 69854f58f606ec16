# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set sdc_file   [setting SYNTH_SDC]
set rtl_files  [setting SYNTH_FILES]
set platform   [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir    $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries: slow corner, three threshold flavours
# ----------------------------------------------------------------------------
# Plain flops without a scan twin (DFFHQx4 has Q, the scan flops only QN),
# latches, flops with asynchronous set or reset, scan flops (swapped in after
# the floorplan) and every clock gate but the kit's ICGx2 are barred.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF*
    ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}
set libs {}
foreach flavour {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty -dont_use $dont_use {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that equivalence checking and
# the sign-off register match can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_clock_gating -cells ICGx2_ASAP7_75t_R
# Layout loses more than the estimate on deep logic, so paths between
# registers are built 5% longer than the constraints' own derate.
set_layout_estimate -figures {derate 0.05}
foreach module [setting SYNTH_KEEP] {
    set_keep_hierarchy $module
}

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------
set read_options [list -top $top -ignore_assertions]
foreach parameter [setting SYNTH_PARAMS] {
    lappend read_options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------
# Stages and hints for equivalence checking leave the netlist as it is.
set stages_dir [setting SYNTH_STAGES]
if {$stages_dir ne ""} {
    synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages_dir
} else {
    synthesize -effort [setting SYNTH_EFFORT medium]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/synth.v
report_results              > $out_dir/results.rpt
report_cell_usage -flat     > $out_dir/cells.rpt
report_design_area          > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
if {$stages_dir ne ""} {
    write_hints $stages_dir
}
