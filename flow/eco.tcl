# ==============================================================================
# eco.tcl: electrical repair on extracted parasitics
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Estimates after global routing left a few long nets over the slew limit
# that only extraction shows, so repair runs on the routed wires.
set spef [file rootname $::env(OUTPUT)]_input.spef
exec env SPEF=$spef openroad -threads $::env(THREADS) -exit -no_init \
    $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -violators > $report_dir/13_eco_electrical_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Instances are noted before the repair, so that the nets of every cell
# that is added, resized or moved lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

detailed_route \
    -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc           $report_dir/13_eco_drc.rpt \
    -verbose 1
puts "Router violations: [drt::detailed_route_num_drvs]"

save_stage
