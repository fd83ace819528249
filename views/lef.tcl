# ==============================================================================
# lef.tcl: abstract of the block with the M7 reserve open
# ==============================================================================

# OpenROAD's write_abstract_lef -bloat_occupied_layers covers every used
# layer with one rectangle, M7 included, and gives the supply pins on M9
# alone. The abstract is therefore written here from the database.
source [file join [file dirname [info script]] load.tcl]
read_db $::env(DATABASE)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set design [$block getName]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc rect {x1 y1 x2 y2} {
    return "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# ------------------------------------------------------------------------------
# M7 reserve
# ------------------------------------------------------------------------------

# The reserve is laid out as the grid stage lays it out: the first
# M7_RESERVE_TRACKS tracks of every GRID_PERIOD from the first M7 track at
# the west edge. The obstruction covers the wires of the other tracks, so a
# chip wire on a reserved track keeps the layer's spacing to it.
set m7          [$tech findLayer M7]
set tracks      [[$block findTrackGrid $m7] getGridX]
set pitch       [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width  [expr {[$m7 getWidth] / 2}]
set period      [expr {round($::env(GRID_PERIOD) * $dbu / double($pitch))}]
set reserve     $::env(M7_RESERVE_TRACKS)

set m7_blocked {}
set first -1
for {set index 0} {$index <= [llength $tracks]} {incr index} {
    set open [expr {$index == [llength $tracks] || $index % $period < $reserve}]
    if {!$open && $first < 0} {
        set first $index
    } elseif {$open && $first >= 0} {
        lappend m7_blocked [list [expr {[lindex $tracks $first] - $half_width}] [$die yMin] \
                                 [expr {[lindex $tracks $index-1] + $half_width}] [$die yMax]]
        set first -1
    }
}
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    incr reserved [expr {$index % $period < $reserve}]
}
puts [format "M7 reserve: %d of %d tracks open, pitch %s um, first track at %s um, %d per %s um period" \
          $reserved [llength $tracks] [um $pitch] [um [lindex $tracks 0]] $reserve $::env(GRID_PERIOD)]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Supply pins are the M9 straps of the block's pins and the M8 straps over
# the register files.
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach swire [[$bterm getNet] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8" && [$sbox getWireShapeType] eq "STRIPE"} {
                    lappend shapes [list M8 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    lsort -unique $shapes
}

set lines {}
set pin_rects {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND CLOCK ANALOG}} {
        set use SIGNAL
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    lappend lines "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
    set layer ""
    foreach shape [lsort -index 0 [pin_shapes $bterm]] {
        lassign $shape name x1 y1 x2 y2
        if {$name ne $layer} {
            lappend lines "      LAYER $name ;"
            set layer $name
        }
        lappend lines [rect $x1 $y1 $x2 $y2]
        if {$name in {M8 M9}} {
            lappend pin_rects [list $name $x1 $y1 $x2 $y2]
        }
    }
    lappend lines "    END" "  END [$bterm getName]"
}

# ------------------------------------------------------------------------------
# M8 and M9 outside the pins
# ------------------------------------------------------------------------------

# The via stacks under the M9 straps leave pads and fill on M8, and the
# chip's own M8 and M9 straps must keep their spacing to them. Every M8 and
# M9 shape that no pin shape contains becomes an obstruction, and a shape
# inside another one is dropped.
set upper_shapes [upper_metal_shapes $block]

# Rectangles are filed by the 10 um bins that they touch.
set bin [expr {10 * $dbu}]
proc file_rect {index_name shape} {
    upvar $index_name index
    lassign $shape layer x1 y1 x2 y2
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
        for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
            dict lappend index [list $layer $i $j] $shape
        }
    }
}

proc inside {index shape} {
    lassign $shape layer x1 y1 x2 y2
    set key [list $layer [expr {$x1 / $::bin}] [expr {$y1 / $::bin}]]
    if {![dict exists $index $key]} {
        return 0
    }
    foreach other [dict get $index $key] {
        lassign $other - ox1 oy1 ox2 oy2
        if {$ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
            return 1
        }
    }
    return 0
}

# Larger shapes are taken first, so that a pad inside the fill around it
# is dropped.
set index {}
foreach shape $pin_rects {
    file_rect index $shape
}
set by_area {}
foreach shape $upper_shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend by_area [list [expr {($x2 - $x1) * ($y2 - $y1)}] $shape]
}
set upper_kept {}
foreach item [lsort -integer -decreasing -index 0 $by_area] {
    set shape [lindex $item 1]
    if {![inside $index $shape]} {
        file_rect index $shape
        lappend upper_kept $shape
    }
}
set upper_kept [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $upper_kept]]]
foreach name {M8 M9} {
    puts [format "%s: %d supply and signal shapes, %d obstructions" $name \
              [llength [lsearch -all -index 0 $upper_shapes $name]] [llength [lsearch -all -index 0 $upper_kept $name]]]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# M1 to M6 are covered whole, pins included, as in OpenROAD's own abstracts.
# M8 and M9 carry the supply pins and the shapes around them.
lappend lines "  OBS"
foreach name {M1 M2 M3 M4 M5 M6} {
    lappend lines "      LAYER $name ;" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend lines "      LAYER M7 ;"
foreach stripe $m7_blocked {
    lappend lines [rect {*}$stripe]
}
set layer ""
foreach shape $upper_kept {
    lassign $shape name x1 y1 x2 y2
    if {$name ne $layer} {
        lappend lines "      LAYER $name ;"
        set layer $name
    }
    lappend lines [rect $x1 $y1 $x2 $y2]
}
lappend lines "  END"

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set channel [open $::env(OUTPUT).partial w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [um [expr {[$die xMax] - [$die xMin]}]] BY [um [expr {[$die yMax] - [$die yMin]}]] ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $lines \n]
puts $channel "END $design"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
