# ==============================================================================
# layout_checks.tcl: Vt mix, outline and utilization
# ==============================================================================

# INPUT is the final database, STARTING the scan-replaced database before
# placement. Both must be given.
foreach name {INPUT STARTING} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "layout checks: $name is not set or names no database"
    }
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set slvt_limit        32.0
set die_frozen        {228.528 142.830}
set core_frozen       {1.080 1.080 227.448 141.750}
set rows_frozen       521
set utilization_aim   53.0
set utilization_band  1.0
set ratio_aim         1.6

set failures 0
proc verdict {ok text} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

read_db $::env(INPUT)
set block [ord::get_db_block]

set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

puts "Vt mix of $::env(INPUT), taps, fillers and macros left out"
foreach vt {L R SL} label {LVT RVT SLVT} {
    puts [format "  %-5s %8d cells  %5.1f %%" $label [dict get $counts $vt] \
              [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]]
}
verdict [expr {![llength $unknown]}] "every cell has a known threshold voltage ([llength $unknown] unknown: [lsort -unique [lrange $unknown 0 4]])"
verdict [expr {$total > 0}] "the database holds cells ($total)"
if {$total > 0} {
    set slvt [expr {100.0 * [dict get $counts SL] / $total}]
    verdict [expr {$slvt <= $slvt_limit}] [format "SLVT %.1f %% of cells, at most %.0f %%" $slvt $slvt_limit]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die must be a plain rectangle at the frozen size, long side east to
# west, with the core and rows as frozen.
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

puts "Outline"
puts [format "  die   %8.3f x %8.3f um at (%.3f, %.3f)" $die_w $die_h [um [$die xMin]] [um [$die yMin]]]
puts [format "  core  %8.3f %8.3f %8.3f %8.3f um" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die starts at the origin"
verdict [expr {abs($die_w - [lindex $die_frozen 0]) < 0.001 && abs($die_h - [lindex $die_frozen 1]) < 0.001}] \
    "die is the frozen [join $die_frozen { x }] um"
set core_now [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_same 1
foreach now $core_now frozen $core_frozen {
    if {abs($now - $frozen) >= 0.001} {
        set core_same 0
    }
}
verdict $core_same "core is the frozen [join $core_frozen { }] um"
# Rows are cut at the macros, so they count by height.
set row_heights {}
foreach row [$block getRows] {
    lappend row_heights [lindex [$row getOrigin] 1]
}
set row_count [llength [lsort -unique -integer $row_heights]]
verdict [expr {$row_count == $rows_frozen}] "$row_count rows, frozen $rows_frozen"
verdict [expr {$die_w > $die_h}] "long side east to west"
verdict [expr {abs($die_w - $ratio_aim * $die_h) <= $site_width}] \
    [format "ratio %.4f, 1.6 within one site (%.3f um)" [expr {$die_w / $die_h}] $site_width]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc placed_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set final_utilization [expr {100.0 * [placed_area $block] / $core_area}]

# The starting figure counts the scan-replaced netlist, the taps and the
# macros, as the floorplan was sized.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(STARTING)
set start_block [[$start_db getChip] getBlock]
set start_core  [$start_block getCoreArea]
set start_utilization [expr {100.0 * [placed_area $start_block] / ([um [$start_core dx]] * [um [$start_core dy]])}]

puts "Utilization"
puts [format "  at the start of placement  %5.1f %%  ($::env(STARTING))" $start_utilization]
puts [format "  final                      %5.1f %%" $final_utilization]
verdict [expr {abs($start_utilization - $utilization_aim) <= $utilization_band}] \
    [format "starting utilization %.1f %%, %.0f %% within %.0f point" $start_utilization $utilization_aim $utilization_band]

if {$failures} {
    puts "layout checks: $failures failed"
    exit 1
}
puts "layout checks: all passed"
