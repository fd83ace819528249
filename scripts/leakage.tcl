# ==============================================================================
# leakage.tcl: leakage of the final layout at SS, 100 C
# ==============================================================================

# INPUT=DB CORNERS="slow SS" openroad -exit -no_init scripts/leakage.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set scene [sta::find_scene slow]
set block_leakage 0.0
set macro_leakage 0.0
set counted 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set macro_leakage [expr {$macro_leakage + $leakage}]
    } else {
        set block_leakage [expr {$block_leakage + $leakage}]
    }
    incr counted
}
if {$counted == 0 || $block_leakage <= 0.0} {
    puts "leakage: FAIL, no leakage read from $::env(INPUT)"
    exit 1
}
puts [format "leakage at SS, 100 C: block %.3f mW, register files %.3f mW, %d cells" \
          [expr {$block_leakage * 1e3}] [expr {$macro_leakage * 1e3}] $counted]
