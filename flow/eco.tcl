# ==============================================================================
# eco.tcl: timing and electrical repair on extracted parasitics
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/vt_recovery.tcl
load_stage

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches in memory, so it reads a saved copy
# in a session of its own. Each corner reads the SPEF on its own, which
# gives sign-off's figures in one session, because no clock here is
# generated. The port budgets count from the registers' mean clock arrival
# on the extracted wires, so the SDC is read again after each SPEF.
proc read_extracted {database round} {
    set spef [file rootname $::env(OUTPUT)]_round$round.spef
    exec env INPUT=$database SPEF=$spef openroad -threads $::env(THREADS) -exit -no_init \
        $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints
}

# ------------------------------------------------------------------------------
# Repair and route
# ------------------------------------------------------------------------------

# Estimates before routing read hold about 12 ps better at FF and setup 8 ps
# worse at SS than the extracted wires, so repair runs on the routed wires.
# Hold is repaired with margin for a top's flat timing, which reads hold
# inside a block a few ps worse than the block alone. The nets of every cell
# that is added, resized or moved lose their wires and are routed again.
proc footprint {inst} {
    list [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}] [$inst getLocation]
}

# Cells that abut a changed cell, or stand within a micron of it, in the
# same row
proc row_neighbours {changed} {
    global block
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        set left  [expr {[$box xMin] - $dbu}]
        set right [expr {[$box xMax] + $dbu}]
        foreach cell [dict get $rows [$box yMin]] {
            lassign $cell x_min x_max other
            if {$x_max >= $left && $x_min <= $right && $other ne $inst} {
                dict set neighbours $other 1
            }
        }
    }
    dict keys $neighbours
}

proc repair_round {round hold_margin} {
    global block report_dir
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [footprint $inst]
    }

    global_route -start_incremental
    repair_design
    repair_timing -hold  -hold_margin  $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    detailed_placement
    report_corners "repaired $round"

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
            lappend changed $inst
        }
    }

    # A cell placed next to a routed pin can take that pin's access point,
    # and the router then stops with DRT-1231 on a net that was not touched.
    # The nets of each changed cell's neighbours in its row are routed again.
    set touched {}
    foreach inst [concat $changed [row_neighbours $changed]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round: [dict size $touched] nets to route again"
    global_route -end_incremental
    global_connect
    check_placement -verbose
    if {[dict size $touched] == 0} {
        return
    }

    route_round $round [dict keys $touched]
}

# The router can stop with DRT-1231 (a pin without an access point) on a
# pin whose net kept its wires. Each such net loses its wires as well, with
# the nets of every pin on the same cell, and the route starts again. The
# pins come from the router's own log of the attempt; an attempt that stops
# on any other error, or on a pin that cannot be found, stops the stage, as
# does a third attempt that fails. (The count stays in this script, so that
# the stages before the ECO keep their content hashes.)
set route_attempts 3

proc pin_access_failures {log} {
    set pins {}
    set file [open $log]
    foreach line [split [read $file] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

proc route_round {round touched_names} {
    global block report_dir
    set routed [dict create]
    foreach name $touched_names {
        dict set routed $name 1
    }
    for {set attempt 1} {1} {incr attempt} {
        set log $report_dir/13_eco_route_round${round}_attempt$attempt.log
        set failed [catch {
            tee -file $log [list detailed_route \
                -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
                -output_drc      $report_dir/13_eco_drc_round$round.rpt \
                -verbose 1]
        } message]
        if {!$failed} {
            break
        }
        if {$attempt == 1} {
            write_db [file rootname $::env(OUTPUT)]_round${round}_unrouted.odb
        }
        set pins [pin_access_failures $log]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
            error "ECO round $round, route attempt $attempt: $message"
        }
        if {$attempt == $::route_attempts} {
            error "ECO round $round: DRT-1231 remains after $attempt route attempts on [join $pins]"
        }
        set nets [dict create]
        foreach pin $pins {
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "ECO round $round: DRT-1231 names $pin, whose cell is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
            set box [$inst getBBox]
            puts "ECO round $round, attempt $attempt: DRT-1231 on $pin\
                ([[$inst getMaster] getName] at [$box xMin] [$box yMin])"
        }
        # Where every named net was routed again already, the nets of the
        # cells beside the named ones lose their wires too.
        set fresh 0
        foreach name [dict keys $nets] {
            if {![dict exists $routed $name]} {
                incr fresh
            }
        }
        if {$fresh == 0} {
            set insts {}
            foreach pin $pins {
                set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ {}} $inst_name]]
                }
                lappend insts $inst
            }
            foreach inst [row_neighbours $insts] {
                set box [$inst getBBox]
                puts "  beside it: [$inst getName] ([[$inst getMaster] getName] at [$box xMin] [$box yMin])"
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        set destroyed 0
        foreach name [dict keys $nets] {
            set net [dict get $nets $name]
            set state [expr {[dict exists $routed $name] ? "routed again already" : "kept its wires"}]
            puts "  net $name [$net getITermCount] pins, $state"
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
            dict set routed $name 1
        }
        if {$destroyed == 0} {
            error "ECO round $round: DRT-1231 on [join $pins], whose nets and neighbours have no wires left to remove"
        }
        puts "ECO round $round: route attempt [expr {$attempt + 1}] with the wires of $destroyed more nets removed"
    }
    puts "Router violations after round $round: [drt::detailed_route_num_drvs]"
}

# ------------------------------------------------------------------------------
# Threshold-voltage recovery
# ------------------------------------------------------------------------------

read_extracted $::env(INPUT) 1
report_corners "extracted 1"
report_check_types -max_slew -max_capacitance -violators > $report_dir/13_eco_electrical_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/13_eco_hold_fast_before.rpt
set recovered [vt_recovery $::env(ECO_VT_THRESHOLDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
puts "Vt recovery: $recovered cells moved to a higher threshold voltage"

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# The new cells' nets are timed without their wires in the round that adds
# them, which read hold at FF up to 2.3 ps better than extraction after the
# route. Later rounds repair hold with that much to spare, and the rounds go
# on until the routed wires meet both margins. The Vt recovery leaves setup
# at its own margin, which a round's routing can move by about a ps either
# way (development run 5 ended its first round at +3.9 ps).
proc margins_met {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)}
}

repair_round 1 $::env(ECO_HOLD_MARGIN)
set round 1
while {1} {
    set repaired [file rootname $::env(OUTPUT)]_round$round.odb
    write_db $repaired
    read_extracted $repaired [expr {$round + 1}]
    report_corners "extracted [expr {$round + 1}]"
    if {[margins_met]} {
        break
    }
    if {$round == $::env(ECO_ROUNDS)} {
        puts "ECO: hold margin or setup not met on the routed wires after $round rounds"
        break
    }
    incr round
    repair_round $round [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_ESTIMATE)}]
}

save_stage
