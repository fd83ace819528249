# ==============================================================================
# load.tcl: corner libraries and the final design
# ==============================================================================

set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set macro_master $::env(MACRO_MASTER)
set design       $::env(DESIGN_NAME)
set views_dir    $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells are read first, so commands take ps and fF. The register
# file has a typical view only, which serves every corner.
proc read_corner {corner} {
    global lib_dir macro_master
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                       SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
            set name [string map [list % ${vt}_${corner}_nldm] $group]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# ------------------------------------------------------------------------------
# Extracted design
# ------------------------------------------------------------------------------

# The database in openroad, the netlist in sta. Each corner reads its own
# SPEF, so that every corner is annotated.
proc load_design {corners {parasitics 1}} {
    global design views_dir
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_corner $corner
    }
    if {[info commands ::ord::get_db] ne ""} {
        read_db $::env(DATABASE)
    } else {
        read_verilog $views_dir/$design.v
        link_design $design
    }
    if {$parasitics} {
        foreach corner $corners {
            read_spef -corner $corner $views_dir/${design}_$corner.spef
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints of the timing model
# ------------------------------------------------------------------------------

# The model is written for ideal edges at its ports, and the chip puts its
# own driver in front of each port. set_driving_cell is therefore left out,
# because write_timing_model would add the driver's delay on the clock port
# to every arc. The exceptions that name ports alone (the set_max_delay and
# hold false path of the resets) are left out as well, so that the reset
# pins' own recovery and removal against their clock are timed. The chip
# applies its own budget to those pins. Returns the ports whose exceptions
# were left out.
proc model_constraints {sdc output} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    set drivers 0
    set freed {}
    foreach line [split $text \n] {
        if {[regexp {^set_driving_cell\s} $line]} {
            incr drivers
            continue
        }
        if {[regexp {^set_(max_delay|min_delay|false_path)\s} $line] && [regexp {get_ports} $line]
            && ![regexp {get_(pins|cells|nets|clocks)} $line]} {
            foreach {- names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
                lappend freed {*}$names
            }
            continue
        }
        lappend lines $line
    }
    if {!$drivers} {
        error "$sdc has no set_driving_cell to take out"
    }
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    lsort -unique $freed
}

# ------------------------------------------------------------------------------
# M8 and M9 shapes
# ------------------------------------------------------------------------------

# Every M8 and M9 rectangle of the database as {layer x1 y1 x2 y2} in
# database units: supply wires, signal wires and the enclosures of their
# vias. Signals stop at M7, so the signal wires add nothing unless the
# router went higher.
proc via_upper_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
            lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

proc upper_metal_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lappend shapes {*}[via_upper_shapes $via {*}[$sbox getViaXY]]
                } elseif {[[$sbox getTechLayer] getName] in {M8 M9}} {
                    lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }

    set walker [odb::new_dbWirePathItr]
    set path   [odb::new_dbWirePath]
    set step   [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $step]} {
                set item [$step cget -shape]
                if {[$item isVia]} {
                    set via [$item getTechVia]
                    if {$via eq "NULL"} {
                        set via [$item getVia]
                    }
                    lappend shapes {*}[via_upper_shapes $via {*}[$item getViaXY]]
                } elseif {[[$item getTechLayer] getName] in {M8 M9}} {
                    lappend shapes [list [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
                }
            }
        }
    }
    lsort -unique $shapes
}
