# ==============================================================================
# taps.tcl: well taps and row end caps
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $::env(MACRO_ROWS_HALO) \
    -halo_width_y   $::env(MACRO_ROWS_HALO)

save_stage
