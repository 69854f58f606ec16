# ============================================================================
# handoff_sdc.tcl : constraints of a routed level in one mode
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $build/final/final.odb
read_spef $::env(SPEF_FILE)

# The port budgets count from the mean clock arrival of this layout, so the
# constraints are read on the routed tree and written out with the
# reference pins that they found.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
