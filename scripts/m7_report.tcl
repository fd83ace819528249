# ==============================================================================
# m7_report.tcl: M7 track use by region on a routed database
# ==============================================================================

# INPUT=DB openroad -exit -no_init scripts/m7_report.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set m7    [$tech findLayer M7]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set region_size [expr {round(10.0 * $dbu)}]
set limit       [expr {2.0 / 3.0}]

# ------------------------------------------------------------------------------
# Tracks and reserve
# ------------------------------------------------------------------------------

# The reserve is counted from the first M7 track at the die's west edge, in
# periods of the grid, as the grid stage lays it out.
set tracks     [[$block findTrackGrid $m7] getGridX]
set pitch      [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set period     [expr {round($::env(GRID_PERIOD) * $dbu / double($pitch))}]
set reserve_tracks $::env(M7_RESERVE_TRACKS)

proc is_reserved {index} {
    expr {$index % $::period < $::reserve_tracks}
}

# Tracks whose centre line lies strictly inside the span x1 to x2
proc track_span {x1 x2} {
    set first [expr {int(floor(double($x1 - [lindex $::tracks 0]) / $::pitch)) + 1}]
    set last  [expr {int(ceil(double($x2 - [lindex $::tracks 0]) / $::pitch)) - 1}]
    list [expr {max($first, 0)}] [expr {min($last, [llength $::tracks] - 1)}]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Columns and rows of 10 um from the core's south-west corner. The last
# column and row take what is left.
proc edges {low high} {
    set list {}
    for {set edge $low} {$edge < $high} {incr edge $::region_size} {
        lappend list $edge
    }
    lappend list $high
}
set column_edges [edges [$core xMin] [$core xMax]]
set row_edges    [edges [$core yMin] [$core yMax]]

# Regions that the span low to high overlaps, or -1 -1 outside the core
proc index_range {edges low high} {
    set count [expr {[llength $edges] - 1}]
    if {$high <= [lindex $edges 0] || $low >= [lindex $edges end]} {
        return {-1 -1}
    }
    set first [expr {max(0, ($low - [lindex $edges 0]) / $::region_size)}]
    set last  [expr {min($count - 1, ($high - 1 - [lindex $edges 0]) / $::region_size)}]
    list $first $last
}

# ------------------------------------------------------------------------------
# M7 shapes
# ------------------------------------------------------------------------------

set shapes {}

proc add_shape {x1 y1 x2 y2 owner} {
    lappend ::shapes [list $x1 $y1 $x2 $y2 $owner]
}

proc add_via_boxes {via origin_x origin_y owner} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            add_shape [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] $owner
        }
    }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]

    # Supply straps and via stacks
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                add_via_boxes $via $via_x $via_y $name
            } elseif {[$sbox getTechLayer] eq $m7} {
                add_shape [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name
            }
        }
    }

    # Routed wires and their vias
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    if {$layer eq $m7} {
                        add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
                        break
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
            }
        }
    }
}

# Pins of the block. No cell of the libraries, register file included, has
# geometry on M7.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                add_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Track use
# ------------------------------------------------------------------------------

set failures 0
set on_reserve 0
array set used {}
foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 owner
    lassign [track_span $x1 $x2] first last
    lassign [index_range $row_edges $y1 $y2] row_first row_last
    for {set index $first} {$index <= $last} {incr index} {
        set x [lindex $tracks $index]
        if {[is_reserved $index]} {
            incr on_reserve
            if {$on_reserve <= 20} {
                puts [format "FAIL  %s on reserved M7 track %d (x = %.3f um, y = %.3f to %.3f um)" \
                          $owner $index [expr {$x / double($dbu)}] \
                          [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
            }
        }
        lassign [index_range $column_edges $x [expr {$x + 1}]] column
        if {$column < 0 || $row_first < 0} {
            continue
        }
        for {set row $row_first} {$row <= $row_last} {incr row} {
            set used($column,$row,$index) 1
        }
    }
}

set counts {}
foreach key [array names used] {
    lassign [split $key ,] column row
    dict incr counts $column,$row
}

set report [open [file rootname $::env(INPUT)]_m7.rpt w]
puts $report [format "%-6s  %-6s  %-17s  %-17s  %6s  %6s  %6s  %7s" \
                  column row "x (um)" "y (um)" tracks used free share]
set worst 0.0
set worst_region ""
for {set column 0} {$column < [llength $column_edges] - 1} {incr column} {
    set x1 [lindex $column_edges $column]
    set x2 [lindex $column_edges $column+1]
    set region_tracks 0
    set region_reserved 0
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        set x [lindex $tracks $index]
        if {$x >= $x1 && $x < $x2} {
            incr region_tracks
            incr region_reserved [is_reserved $index]
        }
    }
    for {set row 0} {$row < [llength $row_edges] - 1} {incr row} {
        set y1 [lindex $row_edges $row]
        set y2 [lindex $row_edges $row+1]
        set region_used [expr {[dict exists $counts $column,$row] ? [dict get $counts $column,$row] : 0}]
        set share [expr {$region_tracks ? double($region_used) / $region_tracks : 0.0}]
        set verdict [expr {$share > $limit ? "FAIL" : ""}]
        puts $report [format "%-6d  %-6d  %7.2f to %7.2f  %7.2f to %7.2f  %6d  %6d  %6d  %6.1f%%  %s" \
                          $column $row [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
                          [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] \
                          $region_tracks $region_used [expr {$region_tracks - $region_reserved - $region_used}] \
                          [expr {100.0 * $share}] $verdict]
        if {$share > $limit} {
            incr failures
            puts [format "FAIL  region %d,%d uses %d of %d M7 tracks (%.1f%%, at most 66.7%%)" \
                      $column $row $region_used $region_tracks [expr {100.0 * $share}]]
        }
        if {$share > $worst} {
            set worst $share
            set worst_region "$column,$row"
        }
    }
}
close $report

puts [format "M7 shapes %d, regions %d, busiest region %s at %.1f%% of its tracks" \
          [llength $shapes] [expr {([llength $column_edges] - 1) * ([llength $row_edges] - 1)}] \
          $worst_region [expr {100.0 * $worst}]]
puts "Shapes on reserved tracks: $on_reserve"
if {$failures || $on_reserve} {
    error "m7_report: $failures regions over two-thirds, $on_reserve track crossings of the reserve"
}
puts "m7_report: pass"
