# ==============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==============================================================================

# Targets of the specification. The flow's own settings are read from the
# environment that the Makefile exports and held to these as well.
set target_utilization 53.0
set utilization_window 1.0
set target_ratio       1.6
set least_channel      10.0
set reserve_share      [expr {1.0 / 3.0}]
set core_chains        15
set pair_order         {err nrg sym}

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_w / $die_h}]
result [expr {abs($ratio - $target_ratio) <= 0.01 * $target_ratio}] \
    [format "outline %.3f x %.3f um, ratio %.3f (target %.2f, long side east-west)" $die_w $die_h $ratio $target_ratio]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
    [format "utilization %.2f%% of the core (target %.0f%% +- %.0f)" $utilization $target_utilization $utilization_window]

result [expr {$::env(CORE_UTILIZATION) == $target_utilization && $::env(CORE_ASPECT_RATIO) == $target_ratio}] \
    "flow settings CORE_UTILIZATION $::env(CORE_UTILIZATION), CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 6}] "[llength $macros] macros (expected 6)"

proc find_bank {pair bank} {
    foreach inst $::macros {
        if {[string match "u_${pair}_ram${bank}*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set track_pitch [um [expr {[lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 1]
                           - [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]}]]
set previous_east ""
foreach pair $pair_order {
    set bank0 [find_bank $pair 0]
    set bank1 [find_bank $pair 1]
    if {$bank0 eq "" || $bank1 eq ""} {
        result 0 "pair $pair is missing"
        continue
    }
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    result [expr {[$bank0 getOrient] eq "R0" && [$bank1 getOrient] eq "MY"}] \
        "pair $pair orientations [$bank0 getOrient] [$bank1 getOrient] (pins west, then east)"
    result [expr {[$box0 xMax] == [$box1 xMin] && [$box0 yMin] == [$box1 yMin]}] \
        "pair $pair back to back"
    set gap [um [expr {[$core yMax] - [$box0 yMax]}]]
    result [expr {$gap >= 0 && $gap < $track_pitch}] [format "pair %s flush with the north edge (%.3f um below)" $pair $gap]
    if {$previous_east ne ""} {
        result [expr {[$box0 xMin] > $previous_east}] "pair $pair east of the one before"
    }
    set previous_east [$box1 xMax]
}

# Channels in front of pin edges: to the nearest macro or core edge
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set limit [$core xMin]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMax] <= [$box xMin]} {
                set limit [expr {max($limit, [$other_box xMax])}]
            }
        }
        set channel [um [expr {[$box xMin] - $limit}]]
    } else {
        set limit [$core xMax]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] >= [$box xMax]} {
                set limit [expr {min($limit, [$other_box xMin])}]
            }
        }
        set channel [um [expr {$limit - [$box xMax]}]]
    }
    result [expr {$channel >= $least_channel}] [format "channel %.2f um in front of %s" $channel [$inst getName]]
}

# Thirds of the core: error and energy pairs in the middle, symbols east
set third [expr {[$core dx] / 3.0}]
foreach {pair low high} [list err 1 2 nrg 1 2 sym 2 3] {
    set bank0 [find_bank $pair 0]
    set bank1 [find_bank $pair 1]
    if {$bank0 eq "" || $bank1 eq ""} continue
    set west [expr {[[$bank0 getBBox] xMin] - [$core xMin]}]
    set east [expr {[[$bank1 getBBox] xMax] - [$core xMin]}]
    result [expr {$west >= $low * $third && $east <= $high * $third}] "pair $pair within its third of the core"
}

# Row keep-out around every macro
set halo [expr {round($::env(MACRO_ROWS_HALO) * $dbu)}]
set intruding 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
            && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr intruding
        }
    }
}
result [expr {$intruding == 0}] "$intruding rows within the macro keep-out of $::env(MACRO_ROWS_HALO) um"
result [expr {$::env(MACRO_CHANNEL) >= $least_channel}] "flow setting MACRO_CHANNEL $::env(MACRO_CHANNEL)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced {}
set wrong_layer {}
set west_y {}
set east_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend misplaced $name
        continue
    }
    set side [pin_side $bterm]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[string match in_* $name]} {
        set expected west
        lappend west_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[string match out_* $name]} {
        set expected east
        lappend east_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set expected south
    }
    if {$side ne $expected} {
        lappend misplaced "$name ($side)"
    }
    if {$side in {west east} && [$layer getName] ni {M4 M6}} {
        lappend wrong_layer "$name ([$layer getName])"
    }
    if {[$layer getRoutingLevel] > 7} {
        lappend wrong_layer "$name ([$layer getName])"
    }
}
result [expr {![llength $misplaced]}] "pin sides: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
result [expr {![llength $wrong_layer]}] "pin layers: [llength $wrong_layer] off M4 and M6 or above M7 [lrange $wrong_layer 0 4]"
foreach {side values} [list west $west_y east $east_y] {
    if {![llength $values]} {
        result 0 "no pins on the $side edge"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result [expr {abs($mean - $die_h / 2.0) <= 0.05 * $die_h}] \
        [format "%s pins centred at %.1f um (edge middle %.1f um)" $side $mean [expr {$die_h / 2.0}]]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

result [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [string match M* $::env(MIN_ROUTING_LAYER)]}] \
    "flow signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M1 to M7 allowed)"
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_signal
        }
    }
}
result [expr {$high_signal == 0}] "$high_signal signal wires above M7"

# ------------------------------------------------------------------------------
# M7 reserve
# ------------------------------------------------------------------------------

# A track counts as reserved when an M7 obstruction over the full die height
# covers its whole wire. No supply shape on M7 may touch a reserved track.
set m7       [$tech findLayer M7]
set half     [expr {[$m7 getWidth] / 2}]
set grid_x   [[$block findTrackGrid $m7] getGridX]
set stripes  {}
set partial  0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend stripes [list [$box xMin] [$box xMax]]
    } else {
        incr partial
    }
}
set reserved_tracks {}
foreach x $grid_x {
    foreach stripe $stripes {
        if {$x - $half >= [lindex $stripe 0] && $x + $half <= [lindex $stripe 1]} {
            lappend reserved_tracks $x
            break
        }
    }
}
set share [expr {double([llength $reserved_tracks]) / [llength $grid_x]}]
result [expr {$share >= $reserve_share}] [format "M7 reserve %d of %d tracks (%.1f%%, least %.1f%%), %d full-height stripes" \
    [llength $reserved_tracks] [llength $grid_x] [expr {100.0 * $share}] [expr {100.0 * $reserve_share}] [llength $stripes]]
result [expr {$partial == 0}] "$partial M7 obstructions short of the full height"

set on_reserve 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
            } elseif {[$sbox getTechLayer] ne $m7} {
                continue
            }
            foreach stripe $stripes {
                if {[$sbox xMax] > [lindex $stripe 0] && [$sbox xMin] < [lindex $stripe 1]} {
                    incr on_reserve
                    break
                }
            }
        }
    }
}
result [expr {$on_reserve == 0}] "$on_reserve supply shapes on the M7 reserve"

# Tracks that the supply stacks take, with M7 spacing on both sides
set supply_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
            } elseif {[$sbox getTechLayer] ne $m7} {
                continue
            }
            lappend supply_spans [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
set reach [expr {$half + [$m7 getSpacing]}]
set supply_tracks 0
foreach x $grid_x {
    foreach span [lsort -unique $supply_spans] {
        if {$x + $reach > [lindex $span 0] && $x - $reach < [lindex $span 1]} {
            incr supply_tracks
            break
        }
    }
}
set supply_share [expr {double($supply_tracks) / [llength $grid_x]}]
result [expr {$share + $supply_share <= 1.0}] [format "M7 taken by supply stacks %.1f%%, left to the block's signals %.1f%%" \
    [expr {100.0 * $supply_share}] [expr {100.0 * (1.0 - $share - $supply_share)}]]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Spare flip-flops carry no function until an ECO uses them, so they stay
# off the chains.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]
              && ![string match spare_* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result [expr {![llength $plain]}] "[llength $plain] flip-flops without scan outside the reset synchronizers and spares [lrange $plain 0 3]"
result [expr {[string first DFFHQx4 $::env(SYNTH_DONT_USE)] >= 0}] "DFFHQx4 excluded in synthesis"

# The port behind a net, through buffers and pairs of inverters
proc driving_port {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                set inverted [expr {$inverted ^ [string match INV* [$master getName]]}]
            }
        }
        set net $next
    }
    return ""
}

set loose 0
foreach inst $scan_flops {
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr loose }
}
result [expr {$loose == 0}] "$loose scan flip-flops with SE off scan_en"

# Chains traced from scan_in through SI and QN to scan_out
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                if {[$driver findITerm $pin] ne "NULL"} {
                    set next [[$driver findITerm $pin] getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# The next scan input or scan output on a net, through buffers and delay
# cells that timing repair may have put on the chain
proc next_on_chain {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [list port $port] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return {}
}

set lengths {}
set visited 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [next_on_chain $net $port] kind item
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} break
        incr length
        set last $item
        set clock [clock_port $item]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$item findITerm QN] getNet]
    }
    incr visited $length
    set expected [expr {$chain < $core_chains ? "clk" : "pclk"}]
    result [expr {$ended && $clocks eq [list $expected]}] \
        "chain $chain: $length registers on $clocks, ends at $port: [expr {$ended ? "yes" : "no"}]"
    if {$last ne "" && [string match *sync.first* [$last getName]]} {
        result 0 "chain $chain ends on a synchronizer's first stage"
    }
    if {$chain < $core_chains} { lappend lengths $length }
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "core chains balanced within $spread flip-flop"
}
result [expr {$visited == [llength $scan_flops]}] "$visited of [llength $scan_flops] scan flip-flops on a chain"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
