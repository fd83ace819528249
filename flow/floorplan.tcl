# ==============================================================================
# floorplan.tcl: outline sized from the scan-replaced netlist
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant. Each load gets its own
# here, so the area below counts them.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library  [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "master $name is not loaded"
    }
    return $master
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [find_master SDFHx${drive}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}

# Core from the utilization target. Taps alternate between rows, one every
# two tap distances in each row, plus an end cap at each end.
set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set tap_area    [master_area [find_master TAPCELL_ASAP7_75t_L]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio       $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set tap_count   0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $scan_area + $macro_area + $tap_count * $tap_area) / $utilization}]
    set b [expr {2.0 * $margin * (1.0 + $ratio)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
    set rows        [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2.0 * $margin}]
    set die_width   [expr {round($ratio * $die_height / $site_width) * $site_width}]
    set core_width  [expr {$die_width - 2.0 * $margin}]
    set tap_count   [expr {$rows * (2 + int(ceil($core_width / (2.0 * $::env(TAP_DISTANCE)))))}]
}

# The outline is frozen at RTL freeze. A later netlist is placed in the
# frozen rows, and the rows that the target would give are only reported.
set derived_rows $rows
set rows        $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {round($ratio * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2.0 * $margin}]
set tap_count   [expr {$rows * (2 + int(ceil($core_width / (2.0 * $::env(TAP_DISTANCE)))))}]

set placed_area [expr {$cell_area + $scan_area + $macro_area + $tap_count * $tap_area}]
set final_utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]

puts ""
puts "Floorplan derivation"
puts [format "  standard cells        %8d      %10.1f um2" $cell_count $cell_area]
puts [format "  scan replacement      %8d      %10.1f um2" $flop_count $scan_area]
puts [format "  taps (estimate)       %8d      %10.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
puts [format "  macros                              %10.1f um2" $macro_area]
puts [format "  placed at start                     %10.1f um2" $placed_area]
puts [format "  target utilization                  %10.1f %%" $::env(CORE_UTILIZATION)]
puts [format "  rows at the target                  %10d" $derived_rows]
puts [format "  core, frozen          %8.3f x %8.3f um (%d rows)" $core_width $core_height $rows]
puts [format "  die                   %8.3f x %8.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization after rounding          %10.2f %%" $final_utilization]
puts ""

# ------------------------------------------------------------------------------
# Outline, rows and tracks
# ------------------------------------------------------------------------------

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage
