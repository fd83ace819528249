# ==============================================================================
# func.sdc: functional mode constraints
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 941
set apb_period  5000
source $constraints_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds test_mode and scan_en low, so the reset synchronizers
# are in the path and every scan flip-flop captures its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary and crossings
# ------------------------------------------------------------------------------

array set budget [list \
    symbol_in   376 \
    symbol_out  423 \
    apb_in      2750 \
    apb_out     2750 \
    core_static [expr {$core_period / 2.0}] \
    apb_static  [expr {$apb_period / 2.0}]]
source $constraints_dir/boundary.sdc
source $constraints_dir/crossings.sdc
