# ==============================================================================
# finish.tcl: fill, final database and extracted timing
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set flow_dir   [file dirname $::env(OUTPUT)]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap cells are left out of the fill, because cells placed after routing
# can break spacing to the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
write_def $flow_dir/final.def
save_stage

# The netlist for the scan flush leaves out cells without logic.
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

# One set of rules serves both corners, and each corner reads the SPEF on
# its own so that the fast corner is annotated too. The port budgets count
# from the registers' mean clock arrival on the extracted wires, so the SDC
# is read after the SPEF.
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
