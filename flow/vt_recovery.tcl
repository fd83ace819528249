# ==============================================================================
# vt_recovery.tcl: threshold-voltage recovery by slack
# ==============================================================================

# Swapping a cell for its twin of higher threshold voltage keeps its
# footprint and pins, so the wires stay as they are. Each pass moves every
# cell whose setup slack exceeds the pass's threshold up by one flavor, then
# takes back the moves on each path that ends below the setup margin at SS
# or the hold margin at FF, until none is left. Cells that drive a clock
# net, dont_touch cells, spares, macros, taps and fill stay as they are.

set vt_order {SL L R}

proc vt_twin {master} {
    global vt_order
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
        return NULL
    }
    set index [lsearch -exact $vt_order $vt]
    if {$index == [llength $vt_order] - 1} {
        return NULL
    }
    return [[ord::get_db] findMaster $stem[lindex $vt_order $index+1]]
}

# Pairs of a timing instance and its database instance
proc vt_candidates {} {
    set candidates {}
    foreach sta_inst [sta::network_leaf_instances] {
        set inst [sta::sta_to_db_inst $sta_inst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_driver 1
            }
        }
        if {!$clock_driver && [vt_twin [$inst getMaster]] ne "NULL"} {
            lappend candidates $sta_inst $inst
        }
    }
    return $candidates
}

# Worst setup slack of an instance's pins, in ps
proc vt_slack {sta_inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $sta_inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances on each path that ends below the margins
proc vt_failing {setup_margin hold_margin} {
    set insts {}
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        foreach end [find_timing_paths -path_delay $delay -slack_max $margin \
                         -group_path_count 2000 -endpoint_path_count 1] {
            foreach point [[$end path] pins] {
                if {[$point is_top_level_port]} {
                    continue
                }
                dict set insts [sta::sta_to_db_inst [$point instance]] 1
            }
        }
    }
    return [dict keys $insts]
}

proc vt_recovery {thresholds setup_margin hold_margin} {
    set candidates [vt_candidates]
    set frozen {}
    set kept 0
    foreach threshold $thresholds {
        # Slacks are read before any move, since each move retimes the design
        set chosen {}
        foreach {sta_inst inst} $candidates {
            if {![dict exists $frozen $inst] && [vt_twin [$inst getMaster]] ne "NULL"
                && [vt_slack $sta_inst] >= $threshold} {
                lappend chosen $inst
            }
        }
        set moved {}
        foreach inst $chosen {
            dict set moved $inst [$inst getMaster]
            $inst swapMaster [vt_twin [$inst getMaster]]
        }
        set undone 0
        while {1} {
            set failing [lmap inst [vt_failing $setup_margin $hold_margin] {
                expr {[dict exists $moved $inst] ? $inst : [continue]}
            }]
            if {![llength $failing]} {
                break
            }
            foreach inst $failing {
                $inst swapMaster [dict get $moved $inst]
                dict unset moved $inst
                dict set frozen $inst 1
                incr undone
            }
        }
        incr kept [dict size $moved]
        puts [format "Vt recovery above %5.1f ps: %6d moved, %5d taken back" \
                  $threshold [expr {[dict size $moved] + $undone}] $undone]
        report_corners "vt $threshold"
    }
    return $kept
}
