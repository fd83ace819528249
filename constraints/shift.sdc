# ==============================================================================
# shift.sdc: scan shift mode constraints
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 10000
set apb_period  10000
source $constraints_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds test_mode high, which bypasses the reset synchronizers.
# scan_en is left free, so its tree to every scan flip-flop and clock gate is
# timed against the shift clocks under its port budget, and the change from
# shift to capture is checked at the shift period.
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Boundary and crossings
# ------------------------------------------------------------------------------

array set budget [list \
    symbol_in   [expr {$core_period / 2.0}] \
    symbol_out  [expr {$core_period / 2.0}] \
    apb_in      [expr {$apb_period / 2.0}] \
    apb_out     [expr {$apb_period / 2.0}] \
    core_static [expr {$core_period / 2.0}] \
    apb_static  [expr {$apb_period / 2.0}]]
source $constraints_dir/boundary.sdc
source $constraints_dir/crossings.sdc
