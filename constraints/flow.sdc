# ==============================================================================
# flow.sdc: implementation constraints with scan controls free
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

# scan_en is left free, so the flow times and repairs the shift paths at the
# functional period as well. test_mode is held low: its reset bypass would
# otherwise time rst_n into every register as a data path.
set_case_analysis 0 [get_ports test_mode]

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

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en changes only between shift and capture, and its setup is a shift
# mode check against half the 10 ns shift period. Here it keeps that bound in
# place of the functional period, so its buffer tree is built for it.
set_max_delay 5000 -from [get_ports scan_en]
