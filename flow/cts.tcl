# ==============================================================================
# cts.tcl: clock trees, register file clocks and repair
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Register file clocks off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the register files a macro tree of their own,
# balanced apart from the registers. Their clock pins are taken off clk here
# and hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm wclk] disconnect
        [$inst findITerm rclk] disconnect
    }
}
puts "Register file clock pins detached: [expr {2 * [llength $macros]}]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Root nets get no non-default rule, which avoids ODB-0445 in the repair
# after the tree.
clock_tree_synthesis \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_buffer       $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr                    none \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Register file clocks on the register tree
# ------------------------------------------------------------------------------

# Each macro gets one buffer of its own for both clock pins, driven from the
# net one level above the nearest leaf buffer of its clock. The buffer then
# stands in for a leaf buffer, and the leaves keep their load (the two pins
# take 50 fF). Fed from the leaf's own input net, the first tree clocked
# the register files 55 ps after the registers.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves of the ungated clk tree, found by walking its buffers from the port
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        } elseif {[string match SDFH* [$master getName]]} {
            set drives_registers 1
        }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "no leaf buffer of the clk tree found"
}
puts "Leaf buffers of the clk register tree: [llength $leaves]"

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach inst $macros {
    set write [$inst findITerm wclk]
    set read  [$inst findITerm rclk]
    lassign [pin_centre $write] write_x write_y
    lassign [pin_centre $read] read_x read_y
    set pin_x [expr {($write_x + $read_x) / 2}]
    set pin_y [expr {($write_y + $read_y) / 2}]

    # nearest leaf buffer
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set leaf_x [[$leaf getBBox] xMin]
        set leaf_y [[$leaf getBBox] yMin]
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }

    # The buffer stands just outside the pin edge, and detailed placement
    # moves it onto a free site.
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set box [$inst getBBox]
    set clearance [expr {round(2.0 * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - $clearance - [$macro_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $clearance}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $write connect $net
    $read connect $net
    puts [format "  %-20s  fed from %-32s  %6.1f um from its leaf" [$inst getName] [$feed getName] \
              [expr {$best_distance / double($dbu)}]]
}
global_connect

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# Chains stitched by location before the tree link registers on different
# leaves in two of three places, and those links took nine in ten of the
# hold buffers, since they see the skew between leaves. The core chains
# are stitched again leaf by leaf.
source $::env(PROJECT_DIR)/flow/scan_chains.tcl
restitch_core_chains [dict get [scan_registers] clk] 10.0 3.0

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# The port budgets now count from a register at the mean clock arrival, so
# the SDC is read again with propagated clocks. Parasitics are estimated again
# after it, since the outputs' loads are only timed once they are.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir

report_corners "tree"
foreach clock {core_clk apb_clk} {
    foreach corner {slow fast} {
        puts [format "%-8s %-5s  mean register clock arrival %6.1f ps" $clock $corner \
                  [mean_clock_arrival $clock $corner]]
    }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $report_dir/10_cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/10_cts_setup_slow_before_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/10_cts_hold_fast_before_repair.rpt

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

# Cells off the critical paths are sized down once setup and hold are met
repair_timing -recover_power $::env(CTS_RECOVER_POWER)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_corners "repaired"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/10_cts_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 > $report_dir/10_cts_setup_slow_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/10_cts_hold_fast.rpt

save_stage
