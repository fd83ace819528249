# ==============================================================================
# back_end.mk: clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wires are estimated and routed on M5 and its neighbours, below the
# M7 budget. The register files get one buffer each on the register tree.
# Leaf clusters of about 20 clock pins are driven by BUFx4, whose internal
# power is about half that of the BUFx8 that the tree builder picks by
# itself, and the trunk below the root takes BUFx8 at most. The slew at the
# clock pins stays within the limit at SS.
export CTS_MIN_LAYER        = M4
export CTS_MAX_LAYER        = M6
export CTS_WIRE_LAYER       = M5
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
export CTS_LEAF_BUFFER      = BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 30

# Share of the paths with slack on which the power recovery after the tree
# may size cells down
export CTS_RECOVER_POWER    = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The M7 reserve is an obstruction from the grid stage on, so M7 gets no
# adjustment of its own beyond the grid's. Detailed routing is capped at 12
# iterations, so that a route that stalls still writes its database. The
# first route stalled at 71 faults, and its later passes ran out of memory.
export ROUTE_ADJUSTMENT_LOW    = 0.45
export ROUTE_ADJUSTMENT_MID    = 0.25
export ROUTE_ADJUSTMENT_HIGH   = 0.10
export ROUTE_WNS_LIMIT         = -20
export DETAIL_ROUTE_ITERATIONS = 12

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The filler takes each gap with fill of its neighbours' threshold voltage.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# ECO on extracted parasitics
# ------------------------------------------------------------------------------

# Hold is repaired to 10 ps on the extracted wires, which leaves room for the
# few ps that a top's flat timing reads worse than the block alone. A round
# after the first repairs hold 2 ps beyond it, since the new cells' nets are
# timed before they are routed.
export ECO_HOLD_MARGIN   = 10
export ECO_SETUP_MARGIN  = 5
export ECO_HOLD_ESTIMATE = 2
export ECO_ROUNDS        = 3

# Cells with more setup slack than each threshold (ps) in turn move one
# threshold-voltage flavor up
export ECO_VT_THRESHOLDS = 150 80 40 20
