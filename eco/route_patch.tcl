# ==============================================================================
# route_patch.tcl: routing of the changed nets, every other wire held
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

# The router moves neighbouring wires whenever it can, even fixed ones. In
# this scratch session every net but the changed ones is made special, with
# its wires as special wires, so the router sees them only as obstacles.
# The session starts from DEF, since the conversion crashes on a database
# read from .odb.
read_physical
read_def $::env(INPUT)

set block   [ord::get_db_block]
set eco_dir [file dirname $::env(OUTPUT)]
set changed [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n]

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set path_iterator [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set point [$shape cget -point]
                    set via [$box getTechVia]
                    if {$via ne "NULL"} {
                        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    } else {
                        odb::dbSBox_create $swire [$box getVia] [$point getX] [$point getY] NONE
                    }
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    hold_net $net
    incr held
}
puts "route_patch: $held nets held, [llength $changed] to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M6 and above stay as release 1.2 left them, so the changed nets keep to
# M5 and below, where the APB pins lie.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.3
global_route -congestion_report_file $eco_dir/reports/patch_congestion.rpt

detailed_route -output_drc $eco_dir/reports/patch_route_drc.rpt -verbose 1

write_def $::env(OUTPUT)
