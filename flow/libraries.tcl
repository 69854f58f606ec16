# ============================================================================
# libraries.tcl : cell, macro and partition libraries of one corner
# ============================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $block
}

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------
# CORNERS names several corners for the stages that repair setup and hold
# together; every other stage reads the one corner in CORNER.
proc read_corner_libraries {corner args} {
    global lib_dir
    foreach flavour {RVT LVT SLVT} {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # The register files have a typical view only; the constraints derate it.
    read_liberty {*}$args $lib_dir/fakeregfile_128x64.lib
    read_liberty {*}$args $lib_dir/fakeregfile_64x64.lib
    set level_views [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
    foreach view [split $level_views] {
        if {$view ne ""} {
            read_liberty {*}$args [string map [list _SS.lib _${corner}.lib] $view]
        }
    }
}

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner_name $corners {
        read_corner_libraries $corner_name -corner $corner_name
    }
} else {
    read_corner_libraries $corner
}

# ----------------------------------------------------------------------------
# Cells that repair may not use
# ----------------------------------------------------------------------------
# As in synthesis: the smallest drives crowd pin access, DFFHQx4 and the
# asynchronous and latch cells have no scan twin, and clock gates come only
# from the netlist.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*}
