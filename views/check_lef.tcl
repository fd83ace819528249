# ==============================================================================
# check_lef.tcl: abstract against the final database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(DATABASE)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set design [$block getName]
set lef    $::env(LEF)

set failures 0
proc result {ok message} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# The LEF is read as a library of its own beside the database's.
read_lef $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "$lef holds no macro $design"
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "size [um [$master getWidth]] by [um [$master getHeight]] um, die [um $width] by [um $height] um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc shape {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supply pins are the M9 pins of the database and its M8 straps.
proc block_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach swire [[$bterm getNet] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8" && [$sbox getWireShapeType] eq "STRIPE"} {
                    lappend shapes [shape $sbox]
                }
            }
        }
    }
    lsort -unique $shapes
}

proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape $box]
        }
    }
    lsort -unique $shapes
}

set block_pins [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set lef_pins   [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set missing [lmap name $block_pins { expr {$name in $lef_pins ? [continue] : $name} }]
set extra   [lmap name $lef_pins { expr {$name in $block_pins ? [continue] : $name} }]
result [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $lef_pins] pins, [llength $block_pins] ports; missing: [lrange $missing 0 9], extra: [lrange $extra 0 9]"

set wrong {}
foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        continue
    }
    set block_pin [list [$bterm getIoType] [block_shapes $bterm]]
    set lef_pin   [list [$mterm getIoType] [lef_shapes $mterm]]
    if {$block_pin ne $lef_pin} {
        lappend wrong [$bterm getName]
        if {[llength $wrong] <= 5} {
            puts "        [$bterm getName]: database $block_pin"
            puts "        [$bterm getName]: LEF      $lef_pin"
        }
    }
}
result [expr {![llength $wrong]}] "[llength $wrong] pins whose direction, layers or shapes differ: [lrange $wrong 0 9]"

foreach name {VDD VSS} {
    set layers [lsort -unique [lmap item [lef_shapes [$master findMTerm $name]] { lindex $item 0 }]]
    result [expr {$layers eq {M8 M9}}] "$name pin on $layers"
}

# ------------------------------------------------------------------------------
# M7 reserve
# ------------------------------------------------------------------------------

# The reserve is laid out as the grid stage lays it out. A reserved track is
# open when no obstruction or pin shape on M7 touches its wire.
set m7         [$tech findLayer M7]
set tracks     [[$block findTrackGrid $m7] getGridX]
set pitch      [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set period     [expr {round($::env(GRID_PERIOD) * $dbu / double($pitch))}]
set reserve    $::env(M7_RESERVE_TRACKS)

set m7_blocks {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} {
        lappend m7_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach item [lef_shapes $mterm] {
        if {[lindex $item 0] eq "M7"} {
            lappend m7_blocks [lrange $item 1 end]
        }
    }
}

set reserved 0
set covered 0
set blocked 0
set uncovered 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x1 [expr {[lindex $tracks $index] - $half_width}]
    set x2 [expr {[lindex $tracks $index] + $half_width}]
    if {$index % $period < $reserve} {
        incr reserved
        foreach box $m7_blocks {
            if {[lindex $box 0] < $x2 && [lindex $box 2] > $x1} {
                incr covered
                if {$covered <= 5} {
                    puts "        reserved track $index at x = [um [lindex $tracks $index]] um under M7 shape [lmap value $box { um $value }]"
                }
            }
        }
    } else {
        set whole 0
        foreach box $m7_blocks {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= [$die yMin] && $by2 >= [$die yMax]} {
                set whole 1
            }
        }
        if {!$whole} {
            incr uncovered
        }
    }
}
result [expr {$covered == 0}] "$covered M7 shapes on the $reserved reserved tracks"
result [expr {$uncovered == 0}] "$uncovered of the [expr {[llength $tracks] - $reserved}] other M7 tracks not obstructed from edge to edge"

# ------------------------------------------------------------------------------
# M8 and M9
# ------------------------------------------------------------------------------

# Every M8 and M9 shape of the database, supply and signal wires and the
# cut enclosures of their vias, must lie under the LEF's pins and
# obstructions on its layer. Each obstruction must also lie on the block's
# own metal, so that the chip's straps are not kept off more than that.
set block_upper [upper_metal_shapes $block]

# Cell and macro masters come from their own LEFs, which reach M4 at most.
# A master with M8 or M9 geometry would need its placed shapes here too.
set tall_masters {}
foreach lib [[ord::get_db] getLibs] {
    if {$lib eq [$master getLib]} {
        continue
    }
    foreach cell [$lib getMasters] {
        set boxes [$cell getObstructions]
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend tall_masters [$cell getName]
                break
            }
        }
    }
}
result [expr {![llength $tall_masters]}] "[llength $tall_masters] cell masters with M8 or M9 geometry: [lrange $tall_masters 0 4]"

set lef_upper {}
set lef_obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend lef_obstructions [shape $box]
    }
}
foreach mterm [$master getMTerms] {
    foreach item [lef_shapes $mterm] {
        if {[lindex $item 0] in {M8 M9}} {
            lappend lef_upper $item
        }
    }
}
lappend lef_upper {*}$lef_obstructions

# Rectangles are filed by the 10 um bins that they touch. A shape is
# covered when nothing is left of it after the rectangles of its bins are
# cut away.
set bin [expr {10 * $dbu}]
proc bins {shape} {
    lassign $shape layer x1 y1 x2 y2
    set keys {}
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
        for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
            lappend keys [list $layer $i $j]
        }
    }
    return $keys
}

proc make_index {shapes} {
    set index {}
    foreach shape $shapes {
        foreach key [bins $shape] {
            dict lappend index $key $shape
        }
    }
    return $index
}

proc cut {pieces other} {
    lassign $other - ox1 oy1 ox2 oy2
    set left {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$ox1 >= $x2 || $ox2 <= $x1 || $oy1 >= $y2 || $oy2 <= $y1} {
            lappend left $piece
            continue
        }
        if {$oy1 > $y1} { lappend left [list $x1 $y1 $x2 $oy1] }
        if {$oy2 < $y2} { lappend left [list $x1 $oy2 $x2 $y2] }
        set low  [expr {max($y1, $oy1)}]
        set high [expr {min($y2, $oy2)}]
        if {$ox1 > $x1} { lappend left [list $x1 $low $ox1 $high] }
        if {$ox2 < $x2} { lappend left [list $ox2 $low $x2 $high] }
    }
    return $left
}

proc uncovered {shapes index} {
    set found {}
    foreach shape $shapes {
        set others {}
        foreach key [bins $shape] {
            if {[dict exists $index $key]} {
                lappend others {*}[dict get $index $key]
            }
        }
        set pieces [list [lrange $shape 1 end]]
        foreach other [lsort -unique $others] {
            set pieces [cut $pieces $other]
            if {![llength $pieces]} {
                break
            }
        }
        if {[llength $pieces]} {
            lappend found $shape
        }
    }
    return $found
}

proc show {shape} {
    lassign $shape layer x1 y1 x2 y2
    return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

foreach name {M8 M9} {
    set shapes [lsearch -all -inline -index 0 $block_upper $name]
    set outside [uncovered $shapes [make_index $lef_upper]]
    result [expr {[llength $shapes] && ![llength $outside]}] \
        "[llength $outside] of the [llength $shapes] $name shapes of the database outside the LEF's pins and obstructions"
    foreach shape [lrange $outside 0 4] {
        puts "        [show $shape]"
    }
}

set floating [uncovered $lef_obstructions [make_index $block_upper]]
result [expr {![llength $floating]}] \
    "[llength $floating] of the [llength $lef_obstructions] M8 and M9 obstructions not on the block's metal"
foreach shape [lrange $floating 0 4] {
    puts "        [show $shape]"
}

# ------------------------------------------------------------------------------
# Lower layers
# ------------------------------------------------------------------------------

foreach name {M1 M2 M3 M4 M5 M6} {
    set whole 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]
            && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set whole 1
        }
    }
    result $whole "$name obstructed over the whole block"
}

if {$failures} {
    puts "check_lef: $failures checks failed on $lef"
    exit 1
}
puts "check_lef: $lef passed"
