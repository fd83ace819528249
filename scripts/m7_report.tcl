# ==============================================================================
# m7_report.tcl: M7 track use by region on a routed database
# ==============================================================================

# INPUT=DB [REPORT=FILE] openroad -exit -no_init scripts/m7_report.tcl
#
# The full table goes to REPORT, by default beside INPUT as NAME_m7.rpt.

read_db $::env(INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set m7    [$tech findLayer M7]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set region_size [expr {round(10.0 * $dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Tracks and reserve
# ------------------------------------------------------------------------------

# The reserve is counted from the first M7 track at the die's west edge, in
# periods of the grid, as the grid stage lays it out.
set tracks     [[$block findTrackGrid $m7] getGridX]
set pitch      [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width [expr {[$m7 getMinWidth] / 2.0}]
set period     [expr {round($::env(GRID_PERIOD) * $dbu / double($pitch))}]
set reserve_tracks $::env(M7_RESERVE_TRACKS)

proc is_reserved {index} {
    expr {$index % $::period < $::reserve_tracks}
}

set reserved_total 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    incr reserved_total [is_reserved $index]
}
set stripes [expr {([llength $tracks] + $period - 1) / $period}]

# A track is taken by a shape when a wire of minimum width on it would
# overlap the shape, so off-grid pads count on every track they reach.
proc track_span {x1 x2} {
    set low  [expr {$x1 - $::half_width}]
    set high [expr {$x2 + $::half_width}]
    set first [expr {int(floor(double($low - [lindex $::tracks 0]) / $::pitch)) + 1}]
    set last  [expr {int(ceil(double($high - [lindex $::tracks 0]) / $::pitch)) - 1}]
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
set columns      [expr {[llength $column_edges] - 1}]
set rows         [expr {[llength $row_edges] - 1}]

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

proc kind {sig_type} {
    expr {$sig_type in {POWER GROUND} ? "grid" : "signal"}
}

proc add_shape {x1 y1 x2 y2 owner kind} {
    lappend ::shapes [list $x1 $y1 $x2 $y2 $owner $kind]
}

proc add_via_boxes {via origin_x origin_y owner kind} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            add_shape [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] $owner $kind
        }
    }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    set kind [kind [$net getSigType]]

    # Special wires and via stacks
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                add_via_boxes $via $via_x $via_y $name $kind
            } elseif {[$sbox getTechLayer] eq $m7} {
                add_shape [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name $kind
            }
        }
    }

    # Routed wires and their vias. A via's shape is the box around all its
    # layers, so only its M7 boxes are taken, placed from that box's corner.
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
                if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} {
                    continue
                }
                set via_box [$via getBBox]
                add_via_boxes $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] $name $kind
            } elseif {[$shape getTechLayer] eq $m7} {
                add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name $kind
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
                add_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName] \
                    [kind [$bterm getSigType]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Reserve obstructions
# ------------------------------------------------------------------------------

# The obstructions are blockages, not wires, so they are never counted as
# use. They must cover exactly the reserved tracks, or the reserve that this
# report checks is not the one the router saw.
set obstructions 0
array set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    incr obstructions
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        continue
    }
    set first [expr {int(ceil(double([$box xMin] + $half_width - [lindex $tracks 0]) / $pitch))}]
    set last  [expr {int(floor(double([$box xMax] - $half_width - [lindex $tracks 0]) / $pitch))}]
    for {set index [expr {max($first, 0)}]} {$index <= min($last, [llength $tracks] - 1)} {incr index} {
        set obstructed($index) 1
    }
}
set mismatch 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {[info exists obstructed($index)] != [is_reserved $index]} {
        incr mismatch
    }
}
if {$mismatch} {
    puts "FAIL  M7 obstructions cover [array size obstructed] tracks from edge to edge,\
          $mismatch of them differ from the $reserved_total reserved tracks"
}

# ------------------------------------------------------------------------------
# Track use
# ------------------------------------------------------------------------------

# Each track is assigned to the column that holds its centre line.
set on_reserve 0
set shape_count [dict create grid 0 signal 0]
array set used {}
array set block_used {}
foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 owner kind
    dict incr shape_count $kind
    lassign [track_span $x1 $x2] first last
    lassign [index_range $row_edges $y1 $y2] row_first row_last
    set crossing 0
    for {set index $first} {$index <= $last} {incr index} {
        set x [lindex $tracks $index]
        set block_used($kind,$index) 1
        if {[is_reserved $index]} {
            set block_used(reserve,$index) 1
            set crossing 1
        }
        lassign [index_range $column_edges $x [expr {$x + 1}]] column
        if {$column < 0 || $row_first < 0} {
            continue
        }
        for {set row $row_first} {$row <= $row_last} {incr row} {
            set used($kind,$column,$row,$index) 1
            set used(any,$column,$row,$index) 1
        }
    }
    if {$crossing} {
        incr on_reserve
        if {$on_reserve <= 20} {
            puts [format "FAIL  %s %s shape %.3f to %.3f um, y %.3f to %.3f um, on reserved M7 tracks" \
                      $kind $owner [um $x1] [um $x2] [um $y1] [um $y2]]
        }
    }
}

set counts {}
set reserve_counts {}
foreach key [array names used] {
    lassign [split $key ,] kind column row index
    dict incr counts $kind,$column,$row
    if {$kind eq "any" && [is_reserved $index]} {
        dict incr reserve_counts $column,$row
    }
}

proc count {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

# ------------------------------------------------------------------------------
# Regions table
# ------------------------------------------------------------------------------

set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file rootname $::env(INPUT)]_m7.rpt"}]
set report [open $report_file w]
set header [format "%-6s  %-3s  %-17s  %-17s  %6s  %8s  %6s  %6s  %6s  %7s  %6s  %7s  %6s  %6s" \
                column row "x (um)" "y (um)" tracks reserved grid signal used crossed free share \
                limit margin]
puts $report $header

set regions {}
set over 0
set share_sum 0.0
for {set column 0} {$column < $columns} {incr column} {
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
    set region_limit [expr {2 * $region_tracks / 3}]

    for {set row 0} {$row < $rows} {incr row} {
        set y1 [lindex $row_edges $row]
        set y2 [lindex $row_edges $row+1]
        set grid        [count $counts grid,$column,$row]
        set signal      [count $counts signal,$column,$row]
        set region_used [count $counts any,$column,$row]
        set crossed     [count $reserve_counts $column,$row]
        set free        [expr {$region_tracks - $region_reserved - $region_used + $crossed}]
        set share       [expr {$region_tracks ? double($region_used) / $region_tracks : 0.0}]
        set margin      [expr {$region_limit - $region_used}]
        set share_sum   [expr {$share_sum + $share}]
        set verdict     [expr {$margin < 0 || $crossed ? "FAIL" : ""}]

        set line [format "%-6d  %-3d  %7.2f to %7.2f  %7.2f to %7.2f  %6d  %8d  %6d  %6d  %6d  %7d  %6d  %6.1f%%  %6d  %6d" \
                      $column $row [um $x1] [um $x2] [um $y1] [um $y2] $region_tracks $region_reserved \
                      $grid $signal $region_used $crossed $free [expr {100.0 * $share}] \
                      $region_limit $margin]
        set line [string trimright "$line  $verdict"]
        puts $report $line
        lappend regions [list $share $region_used $line]

        if {$margin < 0} {
            incr over
            puts [format "FAIL  region %d,%d uses %d of %d M7 tracks (%.1f%%), limit %d" \
                      $column $row $region_used $region_tracks [expr {100.0 * $share}] $region_limit]
        }
    }
}
close $report

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc block_count {kind} {
    llength [array names ::block_used $kind,*]
}
proc percent {part} {
    expr {100.0 * $part / [llength $::tracks]}
}

set region_count [llength $regions]
set reserve_used [block_count reserve]
set grid_total   [block_count grid]
set signal_total [block_count signal]
set used_total   [llength [lsort -unique [lmap key [array names block_used] {lindex [split $key ,] 1}]]]

puts ""
puts [format "M7 tracks:    %d at %.3f um, minimum width %.3f um" \
          [llength $tracks] [um $pitch] [um [expr {2 * $half_width}]]]
puts [format "M7 shapes:    %d grid, %d signal, %d obstructions not counted" \
          [dict get $shape_count grid] [dict get $shape_count signal] $obstructions]
puts [format "M7 reserve:   %d of %d tracks in %d stripes (%.1f%%), %d used" \
          $reserved_total [llength $tracks] $stripes [percent $reserved_total] $reserve_used]
puts [format "M7 grid:      %d of %d tracks (%.1f%%)" $grid_total [llength $tracks] [percent $grid_total]]
puts [format "M7 signal:    %d of %d tracks (%.1f%%)" $signal_total [llength $tracks] [percent $signal_total]]
puts [format "M7 used:      %d of %d tracks (%.1f%%)" $used_total [llength $tracks] [percent $used_total]]
puts [format "Regions:      %d of 10 x 10 um (%d columns, %d rows), %d over two-thirds, mean share %.1f%%" \
          $region_count $columns $rows $over [expr {100.0 * $share_sum / $region_count}]]
puts "Full table:   $report_file"

puts ""
puts "Busiest regions"
puts "rank  $header"
set busiest [lsort -decreasing -real -index 0 [lsort -decreasing -integer -index 1 $regions]]
set rank 0
foreach region [lrange $busiest 0 9] {
    puts [format "%4d  %s" [incr rank] [lindex $region 2]]
}
puts ""

if {$over || $on_reserve || $mismatch} {
    error "m7_report: $over regions over two-thirds, $on_reserve shapes on $reserve_used reserved tracks,\
           $mismatch tracks where reserve and obstructions differ"
}
puts "m7_report: pass"
