# ============================================================================
# pdn_partition.tcl : partition grid, M1 to M6, supply pins on M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# The M5 straps run across the register files' M4 rails and tie to them.
# Over the files they stand five times closer than over the cells: at the
# core's pitch the store-data buffer's ground dropped 2.4% (run bank-ir-1).
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
