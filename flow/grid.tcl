# ==============================================================================
# grid.tcl: M7 reserve, power mesh and macro straps
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set period $::env(GRID_PERIOD)

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# M7 reserve
# ------------------------------------------------------------------------------

# The chip routes north-south over the block on a third of M7 and cannot
# change track here, so whole tracks stay free from edge to edge. Each grid
# period starts with the reserved tracks, so every stretch of the die keeps
# at least a third of them. The obstruction covers the reserved wires
# exactly, and the block's own wires on the next tracks keep their spacing.
set m7          [$tech findLayer M7]
set m7_grid     [$block findTrackGrid $m7]
set track_x0    [um [lindex [$m7_grid getGridX] 0]]
set track_pitch [um [expr {[lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]}]]
set half_width  [expr {[um [$m7 getWidth]] / 2.0}]
set period_tracks [expr {round($period / $track_pitch)}]
set reserve_tracks $::env(M7_RESERVE_TRACKS)

set reserve {}
set track_count [expr {int(floor(([um [$die xMax]] - $track_x0) / $track_pitch)) + 1}]
for {set first 0} {$first < $track_count} {incr first $period_tracks} {
    set last [expr {min($first + $reserve_tracks, $track_count) - 1}]
    set x1 [expr {$track_x0 + $first * $track_pitch - $half_width}]
    set x2 [expr {$track_x0 + $last * $track_pitch + $half_width}]
    odb::dbObstruction_create $block $m7 \
        [expr {round(max($x1, 0.0) * $dbu)}] [$die yMin] [expr {round($x2 * $dbu)}] [$die yMax]
    lappend reserve [list $x1 $x2]
}
set reserved 0
foreach stripe $reserve {
    incr reserved [expr {round(([lindex $stripe 1] - [lindex $stripe 0] - 2.0 * $half_width) / $track_pitch) + 1}]
}
puts [format "M7 reserve: %d stripes, %d of %d tracks (%.1f%%)" \
          [llength $reserve] $reserved $track_count [expr {100.0 * $reserved / $track_count}]]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 climb to the M9 straps in via stacks. The straps are
# placed by period from the die's west edge, after the reserve, so no stack
# lands on a reserved track. pdngen measures the offset to a strap's centre.
# M8 runs only over the macros: a horizontal M8 strap over the rows would cut
# every rail of the other net beneath it off its stacks.
set strap      $::env(STRAP_WIDTH)
set core_lx    [um [$core xMin]]
set spacing    [expr {$::env(STRAP_VSS_OFFSET) - $::env(STRAP_VDD_OFFSET) - $strap}]
set vdd_centre [expr {$::env(STRAP_VDD_OFFSET) + $strap / 2.0}]
set vdd_offset [expr {$vdd_centre - $core_lx + ceil(($core_lx - $vdd_centre) / $period) * $period}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $spacing -pitch $period \
    -offset $vdd_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# A stack as wide as the strap puts a 0.73 um M3 bar on every rail, and pins
# on the M2 track next to a VSS rail then cannot be reached without an M3
# spacing fault. Two columns of cuts keep the bar to 0.15 um. The V8 cuts
# need the wider pitch.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------

# The macro's supply pins are M4 bars across its width. M5 straps over it join
# them and climb to M8 straps across the macro, which meet the M9 straps.
# Four rows of cuts keep the stacks' M6 pads under the 0.64 um that M6 allows
# across its direction; a stack as tall as the M8 strap breaks M6.W.2.
# The M5 straps go in the widest stretch of the macro that the reserve leaves
# free, so their stacks stay off the reserved tracks too.
set macro_strap   $::env(MACRO_STRAP_WIDTH)
set macro_spacing $::env(MACRO_STRAP_SPACING)
set clearance     0.2
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set free [list [list [expr {[um [$box xMin]] + $clearance}] [expr {[um [$box xMax]] - $clearance}]]]
    foreach stripe $reserve {
        lassign $stripe x1 x2
        set next {}
        foreach span $free {
            lassign $span a b
            if {$x2 + $clearance <= $a || $x1 - $clearance >= $b} {
                lappend next $span
                continue
            }
            if {$x1 - $clearance > $a} { lappend next [list $a [expr {$x1 - $clearance}]] }
            if {$x2 + $clearance < $b} { lappend next [list [expr {$x2 + $clearance}] $b] }
        }
        set free $next
    }
    set widest {0 0}
    foreach span $free {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $span
        }
    }
    set pair_pitch [expr {2.0 * ($macro_strap + $macro_spacing)}]
    set pairs [expr {int(floor(([lindex $widest 1] - [lindex $widest 0] + $macro_spacing) / $pair_pitch))}]
    if {$pairs < 1} {
        error "no room for macro straps over [$inst getName] outside the M7 reserve"
    }

    set grid macro_[string map {. _} [$inst getName]]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
        -halo [lrepeat 4 $::env(MACRO_ROWS_HALO)] -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 -width $macro_strap -spacing $macro_spacing \
        -pitch $pair_pitch -number_of_straps $pairs \
        -offset [expr {[lindex $widest 0] - [um [$box xMin]]}]
    add_pdn_stripe -grid $grid -layer M8 -width $strap -spacing [expr {$::env(MACRO_M8_PITCH) - $strap}] \
        -pitch [expr {2.0 * $::env(MACRO_M8_PITCH)}] -offset $::env(MACRO_M8_PITCH)
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No supply shape may touch a reserved track. Vias count by their M7 layer.
set touching 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M7" && [[$via getTopLayer] getName] ne "M7"} {
                    continue
                }
            } elseif {[[$sbox getTechLayer] getName] ne "M7"} {
                continue
            }
            foreach stripe $reserve {
                if {[um [$sbox xMax]] > [lindex $stripe 0] && [um [$sbox xMin]] < [lindex $stripe 1]} {
                    incr touching
                }
            }
        }
    }
}
if {$touching} {
    error "$touching supply shapes lie on the M7 reserve"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

save_stage
