# ==============================================================================
# global_place.tcl: global placement and scan chains by location
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routing model
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well below the
# platform's default for clocks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Clock ports are left to the tree. The scan outputs get theirs here too,
# and the chains are joined to them after placement.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The resizer's changes during placement are not kept. Kept, they removed
# 5,707 buffers and broke the next-state logic of 160 registers, which the
# equivalence check and the workload run on the final netlist found.
global_placement \
    -density $::env(PLACE_DENSITY) \
    -timing_driven \
    -keep_resize_below_overflow 0 \
    -routability_driven
global_connect

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/scan_chains.tcl

set registers [scan_registers]
set core_flops [dict get $registers clk]
set apb_flops  [dict get $registers pclk]

stitch_core_chains [pair_synchronizers [snake_order $core_flops 10.0]] stitch
stitch 15 [pair_synchronizers [snake_order $apb_flops 10.0]]
puts [format "  chain 15  apb_clk   %5d registers" [llength $apb_flops]]
global_connect

save_stage
