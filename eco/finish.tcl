# ==============================================================================
# finish.tcl: patched database and netlist from the spliced DEF
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

# The spliced DEF holds the whole patched layout.
read_physical
read_def $::env(INPUT)

set block    [ord::get_db_block]
set flow_dir [file dirname $::env(OUTPUT)]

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

# The netlist for the scan flush and the views leaves out cells without
# logic, which have no Liberty view.
set masters [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]]
set physical [lsearch -all -inline -regexp [lmap master $masters {$master getName}] {^(FILLER|TAPCELL|DECAP)}]
write_verilog -remove_cells $physical $flow_dir/final.v
