# ==============================================================================
# detail_place.tcl: repair, legalisation and placed timing
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Technology mapping buffers every net of more than a few loads for its own
# delay model, and most of those buffers sit on paths with ample slack once
# placed. Buffers with more setup slack than the threshold are removed here,
# and repair_design puts back only those that the placed wires need. A
# buffer next to a port is kept, so that every port keeps its own buffer.
proc next_to_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

set buffer_names {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^_[0-9]+_$} $name]} {
        continue
    }
    if {[next_to_port $inst]} {
        continue
    }
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack eq "INF" || $slack > $::env(SYNTH_BUFFER_SLACK)} {
        lappend buffer_names $name
    }
}
puts "Synthesis buffers removed: [llength $buffer_names]"
if {[llength $buffer_names]} {
    remove_buffers {*}$buffer_names
}
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
              [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
              [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
              [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_design_area

# Threshold voltage mix
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "%-2sVT  %6d cells  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/9_place_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 > $report_dir/9_place_setup_slow_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 \
    > $report_dir/9_place_hold_fast.rpt

save_stage
