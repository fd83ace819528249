.. ============================================================================
.. interface.rst: Tramore-CPR ports and registers
.. ============================================================================

==================================
Tramore-CPR ports and registers
==================================

1 Ports
=======

The ports are listed in the following table. Lane n of a 64-bit symbol bus
is bits [16n + 15 : 16n], with I in the low byte and Q in the high byte.
Lane 0 is the earliest symbol.

================  ====  =====  ===========  =====  ============================================
Port              Dir   Width  Clock        Edge   Function
================  ====  =====  ===========  =====  ============================================
``clk``           in    1                   south  Core clock, ``core_clk``
``rst_n``         in    1      async        south  Core reset, active low
``pclk``          in    1                   south  APB clock, ``apb_clk``
``presetn``       in    1      async        south  APB reset, active low
``in_valid``      in    1      core_clk     west   Beat valid
``in_data``       in    64     core_clk     west   Four symbols, I and Q
``in_pilot``      in    4      core_clk     west   Pilot flag of each lane
``out_valid``     out   1      core_clk     east   Output beat valid
``out_data``      out   64     core_clk     east   Four derotated symbols
``out_pilot``     out   4      core_clk     east   Pilot flag of each lane, delayed
``out_block``     out   1      core_clk     east   First beat of an output block
``out_gain``      out   16     core_clk     east   Gain of the output block, Q8.8
``apb_paddr``     in    12     apb_clk      south  APB address
``apb_psel``      in    1      apb_clk      south  APB select
``apb_penable``   in    1      apb_clk      south  APB enable
``apb_pwrite``    in    1      apb_clk      south  APB write
``apb_pwdata``    in    32     apb_clk      south  APB write data
``apb_prdata``    out   32     apb_clk      south  APB read data
``apb_pready``    out   1      apb_clk      south  APB ready
``apb_pslverr``   out   1      apb_clk      south  APB error
``test_mode``     in    1      static       south  Test mode, bypasses the reset synchronizers
``scan_en``       in    1      static       south  Scan shift enable
``scan_in``       in    16                  south  Scan chain inputs
``scan_out``      out   16                  south  Scan chain outputs
================  ====  =====  ===========  =====  ============================================

2 Registers
===========

The register file is an APB3 slave with a 12-bit byte address and 32-bit
data. Registers are word aligned. Reserved bits read 0 and ignore writes.
``apb_pready`` is 1 in every access phase while the APB side is out of
reset, so every access completes without wait states. An access to an
address that is not listed, or a write to a read-only register, completes
with ``apb_pslverr`` = 1, reads 0 and changes nothing.

The registers are listed in the following table.

=========  ================  ======  ===========  ==============================================
Offset     Name              Access  Reset        Fields
=========  ================  ======  ===========  ==============================================
0x000      CTRL              RW      0x0          [0] APPLY
0x004      ENERGY_SCALE      RW      0x8          [3:0] shift of I^2 + Q^2
0x008      PILOT_SPACING     RW      0x20         [7:0] pilot spacing in valid symbols
0x010+4i   WEIGHT[i]         RW      see below    [5:0] window weight w(i), i = 0 .. M
0x080+4i   RELIABILITY[i]    RW      63 - 2i      [5:0] soft weight for index i, i = 0 .. 31
0x100      THETA             RO      0x0          [15:0] theta, [31:16] fit index
0x104      KAPPA             RO      0x0          [15:0] kappa, [31:16] fit index
0x108      GAIN              RO      0x0          [15:0] gain, [31:16] fit index
0x10C      PILOT_SLIPS       RO      0x0          [15:0] pilot slips
0x110      LOAD              RO      0x0          [23:0] block of the last load, [31:24] load count
=========  ================  ======  ===========  ==============================================

WEIGHT[0] resets to 64 - 12M, clamped to 0 .. 63, and WEIGHT[1] to WEIGHT[M]
to 6, so the weights sum to 64 for M up to 5. WEIGHT[i] for i > M is not
listed.

ENERGY_SCALE, PILOT_SPACING, WEIGHT and RELIABILITY are staging registers.
Writing them changes nothing in the core until CTRL.APPLY, and a read
returns the staged value.

3 Configuration transfer
========================

Writing 1 to CTRL.APPLY copies the staging registers into the applied copy,
which is the only configuration ever sent to the core, and starts a
transfer. The core takes the whole applied copy at the next block boundary
of its input stage. That block is the first one to use the new
configuration. The core records it in LOAD[23:0] (modulo 2^24) and
increments LOAD[31:24]. CTRL.APPLY reads 1 from the write until the transfer
has completed, and the applied copy is frozen during that time.

Writing 1 to CTRL.APPLY while it reads 1 queues one more apply. When the
transfer in flight completes, the staging registers as they are then are
copied into the applied copy and a new transfer starts. More writes while
one is queued add nothing. Writing 0 to CTRL.APPLY has no effect.

After the core reset the core uses the default configuration and requests
the applied copy by itself. The APB side answers with a transfer of the
applied copy, without copying the staging registers, once it is out of its
own reset. If a transfer is already in flight, that one serves.

4 Status transfer
=================

THETA, KAPPA, GAIN, PILOT_SLIPS and LOAD are copies of the core's status,
which the core sends continuously, one complete set per transfer. All five
change together in one ``pclk`` cycle. The fit index in THETA, KAPPA and
GAIN tells which fit the values belong to. The APB reset clears the copies.
A core reset leaves them as they are until the core sends new values.
