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
