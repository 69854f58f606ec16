# ============================================================================
# handoff_spef.tcl : parasitics of a routed level at one corner
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $build/final/final.odb
source $platform/setRC.tcl

# The kit's extraction rules hold a single model, so every corner takes
# model 0. The nets' totals come out equal at every corner, and only the
# nodes that some couplings join differ.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
