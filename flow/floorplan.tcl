# ============================================================================
# floorplan.tcl : outline, macros, pins, grid and scan flops
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set stage_dir $build/floorplan
file mkdir $stage_dir

read_verilog $build/synth/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
source $stage_dir/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# place_macro moves each macro by less than a track pitch, so that its pins
# lie on the routing tracks of their layer.
foreach place $macro_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
foreach box $placement_blockages {
    create_blockage -region $box
}

# Keep-outs block every routing layer up to the one named and take the rows
# under them away. A partition's notch stops at its own top layer, so that
# its abstract leaves the layers above to the top.
set technology [ord::get_db_tech]
foreach blockage $routing_blockages {
    set box [lrange $blockage 0 3]
    set highest [[$technology findLayer [lindex $blockage 4]] getRoutingLevel]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach layer [$technology getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y2 || [$row_box yMax] <= $y1 || [$row_box xMin] >= $x2 || [$row_box xMax] <= $x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set origin [$row getOrigin]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        set west_sites [expr {([lindex $box 0] * $dbu - [lindex $origin 0]) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL [expr {int($west_sites)}] $site_width
        }
        set east_start [expr {int(ceil(double($x2) / $site_width)) * $site_width}]
        set east_sites [expr {([$row_box xMax] - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] $orientation HORIZONTAL $east_sites $site_width
        }
    }
}

# ----------------------------------------------------------------------------
# ECO cluster
# ----------------------------------------------------------------------------
# The cells of the entry mux module are guided to a region beside the waiter
# files, so that a later change to it stays within reach of its spares. The
# region is a guide, not a fence: a fence pushed the waiter read registers off
# the files' pins and cost 70 ps.
if {[llength $eco_region]} {
    lassign [lmap value $eco_region {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set region [odb::dbRegion_create $block eco_cluster]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType SUGGESTED
    set group [odb::dbGroup_create $region eco_cluster]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "${eco_instance}.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no cell belongs to $eco_instance"
    }
    puts "floorplan: $members cells of $eco_instance in the ECO cluster"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop 2.16 um short of a macro's sides, which leaves room for the
# register files' pin escapes, and 1.08 um short of its top and bottom.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2.16 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach pin $pin_places {
    lassign $pin name layer x y
    set size [expr {$layer in {M4 M6} ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
    if {$x == 0} {
        set x [expr {$pin_length / 2}]
    } elseif {$y == 0} {
        set y [expr {$pin_length / 2}]
    } elseif {$x == [lindex $die_area 2]} {
        set x [expr {$x - $pin_length / 2}]
    } else {
        set y [expr {$y - $pin_length / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/pdn_$::env(GRID).tcl
pdngen

# ----------------------------------------------------------------------------
# Scan flops and clock gate test enables
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
write_verilog $stage_dir/floorplan.v
