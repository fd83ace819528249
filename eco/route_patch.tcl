# ==============================================================================
# route_patch.tcl: routing of the changed nets, other wires held
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

# The router moves neighbouring wires whenever it can, even fixed ones. In
# this scratch session every other net is made special, with its wires as
# special wires, so the router sees it only as an obstacle. The router
# checks corner spacing and end-of-line rules only between regular wires,
# so the neighbours that a round finds too close stay regular in the next.
# The session starts from DEF, since the conversion crashes on a database
# read from .odb.
read_physical
read_def $::env(INPUT)

set block   [ord::get_db_block]
set eco_dir [file dirname $::env(OUTPUT)]
set routed  [split [string trim [read [open $::env(NETS)]]] \n]
set held_layers {V5 M6 V6 M7 V7 M8 V8 M9}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Each shape as {via VIA X Y CUT_LAYER} or {segment LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
    set shapes {}
    set path_iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set cut ""
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getType] eq "CUT"} {
                        set cut [[$via_box getTechLayer] getName]
                    }
                }
                set point [$shape cget -point]
                lappend shapes [list via $via [$point getX] [$point getY] $cut]
            } else {
                lappend shapes [list segment [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc shape_layers {shapes} {
    lsort -unique [lmap shape $shapes {
        expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [[lindex $shape 1] getName]}
    }]
}

proc hold_net {net shapes} {
    if {[llength $shapes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
            } else {
                odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
}

# ------------------------------------------------------------------------------
# Nets to route, nets kept regular and held nets
# ------------------------------------------------------------------------------

# A net to route loses its wires. It must keep to the layers that the
# change may use. A net kept regular, a neighbour that an earlier round
# found too close to a routed wire, keeps its wires, so that the router
# checks every rule against it.
set kept {}
if {[info exists ::env(KEEP)] && [file exists $::env(KEEP)]} {
    set kept [split [string trim [read [open $::env(KEEP)]]] \n]
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    if {[$net getName] in $routed || [$net getName] in $kept} {
        foreach layer [shape_layers $shapes] {
            if {$layer in $held_layers} {
                error "net [$net getName] has wires on $layer, and V5 and above must stay as they are"
            }
        }
    }
    if {[$net getName] in $routed} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } elseif {[$net getName] ni $kept} {
        hold_net $net $shapes
        incr held
    }
}

set file [open $eco_dir/regular_nets.txt w]
puts $file [join [concat $routed $kept] \n]
close $file
puts "route_patch: [llength $routed] nets to route, [llength $kept] kept regular, $held held"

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
