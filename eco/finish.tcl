# ==============================================================================
# finish.tcl: patched database, netlist and extracted timing
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

# The spliced DEF holds the whole patched layout.
read_physical
read_def $::env(INPUT)

set block    [ord::get_db_block]
set flow_dir [file dirname $::env(OUTPUT)]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Spares left
# ------------------------------------------------------------------------------

# DEF carries no dont_touch, so the spares that stay unused and their tie
# nets get it again, as the spare stage gave it.
set taken [split [string trim [read [open $flow_dir/spares_taken.txt]]] \n]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_r*c* $name] && [lsearch -exact $taken $name] < 0} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_r*c*_tie_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

write_def $flow_dir/final.def
save_stage

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}
set ::clock_tree_built 1
read_constraints

report_corners "final"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
