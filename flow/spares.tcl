# ==============================================================================
# spares.tcl: spare-cell groups for metal-only changes
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/spare_plan.tcl
load_stage

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Free spans in the rows
# ------------------------------------------------------------------------------

# Only macros, taps and end caps are placed at this stage. A group takes the
# free span nearest its grid point, searching the nearest rows first.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_boxes {y0 y1} {
    set boxes {}
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend boxes [list $bx0 $bx1]
        }
    }
    return $boxes
}

proc find_span {rows x y width} {
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set ordered [lsort -real -index 0 [lmap row $rows {
        list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row
    }]]
    foreach item $ordered {
        set row [lindex $item 1]
        set box [$row getBBox]
        set boxes [row_boxes [$box yMin] [$box yMax]]
        for {set step 0} {$step < 2000} {incr step} {
            foreach sign {1 -1} {
                set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width + $sign * $step) * $site_width}]
                if {$start < [$box xMin] || $start + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $boxes {
                    if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return [list $row $start]
                }
            }
        }
    }
    error "no free span of $width for a spare group near ($x, $y)"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set rows [$block getRows]
set core [$block getCoreArea]
set placed 0
set spares {}
set ties {}
foreach {group x_um y_um} [spare_points $block] {
    set masters [lmap {suffix master} $spare_cells { $db findMaster $master }]
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    lassign [find_span $rows [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $width] row x
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set start_x $x

    set tie [odb::dbNet_create $block spare_${group}_tie_low]
    foreach {suffix name} $spare_cells master $masters {
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            } elseif {[$iterm isOutputSignal] && [string match TIELO* $name]} {
                $iterm connect $tie
            }
        }
        lappend spares $inst
        incr x [$master getWidth]
    }
    lappend ties $tie
    lappend taken [list $start_x $y $x [expr {$y + [[lindex $masters 0] getHeight]}]]
    incr placed
}
global_connect

# dont_touch keeps the repair commands off the spares, and global_connect
# then skips them, so it follows the supply connections. A flip-flop under
# dont_touch stops the clock tree builder, so the flip-flops stay free.
foreach inst $spares {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $ties {
    $net setDoNotTouch 1
}

puts "Spare groups placed: $placed of [expr {[llength $spare_cells] / 2}] cells each"
save_stage
