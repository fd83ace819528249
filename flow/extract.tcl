# ==============================================================================
# extract.tcl: parasitics of a routed database into a SPEF
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves nothing.
source $::env(PROJECT_DIR)/flow/load.tcl
load_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
