# ==============================================================================
# clocks.sdc: core and APB clocks with margins
# ==============================================================================

# The mode file sets core_period and apb_period (ps). Signoff sets
# ::clock_tree_built to 1, and the flow sets it once the tree exists.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# apb_clk
# ------------------------------------------------------------------------------

create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [get_clocks apb_clk]

# ------------------------------------------------------------------------------
# Built tree
# ------------------------------------------------------------------------------

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
