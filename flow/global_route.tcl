# ==============================================================================
# global_route.tcl: global routing, repair and congestion
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# The port budgets follow the built tree, and the outputs' loads are timed
# only once parasitics are estimated after the SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------

# M2 and M3 carry most pin access, so they keep the most room. M7 takes no
# adjustment, because the reserve and the grid's stacks are obstructions
# that the router already counts.
set_global_routing_layer_adjustment M2    $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M3    $::env(ROUTE_ADJUSTMENT_MID)
set_global_routing_layer_adjustment M4-M6 $::env(ROUTE_ADJUSTMENT_HIGH)
set_global_routing_layer_adjustment M7    0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
global_route \
    -congestion_iterations  50 \
    -congestion_report_file $report_dir/11_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_corners "routed"

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_repair_timing.rpt
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules and the library has no
# diode, so this check stands in for repair and must find nothing.
check_antennas -report_file $report_dir/11_antennas.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners "repaired"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/11_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 > $report_dir/11_setup_slow_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/11_hold_fast.rpt

save_stage
