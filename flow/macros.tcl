# ==============================================================================
# macros.tcl: register file pairs along the north edge
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# ------------------------------------------------------------------------------
# Find the pairs
# ------------------------------------------------------------------------------

# Each pair is found by its wrapper instance name. Bank 0 goes west with its
# pins facing west, bank 1 east of it, mirrored so its pins face east.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $::env(MACRO_MASTER)
            && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $::env(MACRO_MASTER) matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set pairs {}
foreach pair {err nrg sym} {
    dict set pairs $pair [list [find_macro "u_${pair}_ram0*"] [find_macro "u_${pair}_ram1*"]]
}

set sample       [lindex [dict get $pairs err] 0]
set macro_width  [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set pair_width   [expr {2.0 * $macro_width}]

# ------------------------------------------------------------------------------
# West edges of the pairs
# ------------------------------------------------------------------------------

# Both M9 straps of a grid period must cross each macro, so that its M8 straps
# reach both nets. With the straps at [first, last] in the period, that holds
# for both banks of a pair when the pair's west edge lies in [low, high]
# modulo the period. Pairs sit in the middle of that window.
set period [expr {double($::env(GRID_PERIOD))}]
set first  $::env(STRAP_VDD_OFFSET)
set last   [expr {$::env(STRAP_VSS_OFFSET) + $::env(STRAP_WIDTH)}]
set low    [expr {max($last - $macro_width, $last - 2.0 * $macro_width + $period)}]
set high   [expr {min($first, $first - $macro_width + $period)}]
if {$low > $high} {
    error "no pair position lets both supply straps cross both banks"
}
set phase [expr {($low + $high) / 2.0}]

proc on_period {x} {
    global period phase
    expr {round(($x - $phase) / $period) * $period + $phase}
}

# The error and energy pairs straddle the centre of the core with the
# narrowest channel of whole periods between them. The symbol pair is centred
# on the east third, at least one channel from the east edge and from the
# energy pair.
set core_width [expr {$core_ux - $core_lx}]
set centre     [expr {$core_lx + $core_width / 2.0}]
set step       [expr {ceil(($pair_width + $channel) / $period) * $period}]
set west_edge(err) [on_period [expr {$centre - ($step + $pair_width) / 2.0}]]
set west_edge(nrg) [expr {$west_edge(err) + $step}]

set sym_west [on_period [expr {$core_lx + 5.0 * $core_width / 6.0 - $pair_width / 2.0}]]
while {$sym_west + $pair_width > $core_ux - $channel} {
    set sym_west [expr {$sym_west - $period}]
}
while {$sym_west < $west_edge(nrg) + $pair_width + $channel} {
    set sym_west [expr {$sym_west + $period}]
}
set west_edge(sym) $sym_west

if {$west_edge(err) - $core_lx < $channel || $west_edge(sym) + $pair_width > $core_ux - $channel} {
    error "core is too narrow for the macro row"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# y puts the pins on M4 tracks, leaving the top edge less than one track
# below the core's.
set m4_grid     [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_start [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
set first_pin   [lindex [[[$sample getMaster] findMTerm {rdata_out[0]}] getMPins] 0]
set pin_box     [lindex [$first_pin getGeometry] 0]
set pin_centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set y [expr {floor(($core_uy - $macro_height + $pin_centre - $track_start) / $track_pitch) * $track_pitch
             + $track_start - $pin_centre}]
foreach pair {err nrg sym} {
    set x $west_edge($pair)
    lassign [dict get $pairs $pair] bank0 bank1
    place_macro -macro_name [$bank0 getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$bank1 getName] -location [list [expr {$x + $macro_width}] $y] -orientation MY -exact
    foreach inst [list $bank0 $bank1] {
        $inst setPlacementStatus FIRM
        puts [format "  %-24s %-3s at (%8.3f, %8.3f)" [$inst getName] [$inst getOrient] \
                  [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
                  [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

save_stage
