# ============================================================================
# pdn_top.tcl : top grid, M1 to M7, supply pins on M7
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid in the strip and the channels
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The M7 straps cross each partition's M6 supply pins and tie to them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {femc_bank femc_port} -orient {R0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Bridges from the port unit's M6 pins to the top's M6 straps
# ----------------------------------------------------------------------------
# The port unit fills the core's full height in the west, so the M7 straps
# over it meet no top M6 and its supply is cut off from the rest of the grid
# (the final connectivity check failed on u_port/VDD and u_port/VSS). The
# top's M6 straps in the channel east of it lie on the same 5.4 um pitch as
# its M6 pins but stop at the macro's halo. After pdngen, each of those straps
# is continued west on its own layer and width until it covers the pin's last
# 32 nm at the partition's east edge.
proc bridge_partition_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [expr {round(3.0 * $dbu)}]
    set bridges 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "femc_port"} {
            continue
        }
        set box [$inst getBBox]
        set edge [$box xMax]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set shapes {}
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} {
                        continue
                    }
                    if {[[$wire getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set x1 [$wire xMin]
                    if {$x1 > $edge && $x1 <= $edge + $reach
                        && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                        lappend shapes [list $x1 [$wire yMin] [$wire yMax] [$wire getTechLayer]]
                    }
                }
            }
            if {[llength $shapes] == 0} {
                error "bridge_partition_pins: no top M6 strap of $net_name east of [$inst getName]"
            }
            set swire [odb::dbSWire_create $net ROUTED]
            foreach shape $shapes {
                lassign $shape x1 y1 y2 layer
                odb::dbSBox_create $swire $layer [expr {$edge - round(0.032 * $dbu)}] $y1 $x1 $y2 STRIPE
                incr bridges
            }
        }
    }
    puts "bridge_partition_pins: $bridges M6 bridges to the port unit's pins"
    if {$bridges == 0} {
        error "bridge_partition_pins: no bridge made"
    }
}

# The floorplan script runs pdngen after sourcing this file; the bridges
# follow it.
trace add execution pdngen leave {apply {args {bridge_partition_pins}}}
