# ==============================================================================
# crossings.sdc: bounded paths between the clocks and from resets
# ==============================================================================

# Crossings between the clocks are bounded by one core period, and the
# resets by one period of their own clock, all with clock latency ignored.
# Hold is not checked on these paths because the receiving side never
# samples them while they change.

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through the
# two-stage reset synchronizers, so their arrival there is bounded instead of
# timed against the clock. The bound counts from the clock edge and so
# includes the port's input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# apb_clk to core_clk
# ------------------------------------------------------------------------------

# Configuration request and status acknowledge enter two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] \
    -to [get_pins {u_cfg_cross.u_request_sync.first*/D u_status_cross.u_ack_sync.first*/D}]
set_false_path -hold -from [get_clocks apb_clk] \
    -to [get_pins {u_cfg_cross.u_request_sync.first*/D u_status_cross.u_ack_sync.first*/D}]

# The applied copy is frozen from CTRL.APPLY until the acknowledge returns,
# and the core copy loads it only after the synchronized request.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_cells {u_regfile.applied_*}] -to [get_cells {u_cfg_cross.cfg_*}]
set_false_path -hold \
    -from [get_cells {u_regfile.applied_*}] -to [get_cells {u_cfg_cross.cfg_*}]

# ------------------------------------------------------------------------------
# core_clk to apb_clk
# ------------------------------------------------------------------------------

# Configuration acknowledge and request for a copy, and the status request,
# enter two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins {u_cfg_cross.u_ack_sync.first*/D u_cfg_cross.u_want_sync.first*/D
                   u_status_cross.u_request_sync.first*/D}]
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins {u_cfg_cross.u_ack_sync.first*/D u_cfg_cross.u_want_sync.first*/D
                   u_status_cross.u_request_sync.first*/D}]

# The status snapshot holds from its load until the acknowledge returns, and
# the register file takes it only after the synchronized request.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_cells {u_status_cross.status_*}] -to [get_clocks apb_clk]
set_false_path -hold \
    -from [get_cells {u_status_cross.status_*}] -to [get_clocks apb_clk]
