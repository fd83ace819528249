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
address that is not listed, an access whose address is not word aligned
and a write to a read-only register each complete with ``apb_pslverr`` = 1,
read 0 and change nothing.

The registers are listed in the following table.

=========  ================  ======  ===========  ==============================================
Offset     Name              Access  Reset        Fields
=========  ================  ======  ===========  ==============================================
0x000      CTRL              RW      0x0          [0] APPLY, [8] ERROR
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

CTRL.ERROR is a sticky record of bus errors. Every access that completes
with ``apb_pslverr`` = 1 sets it, and it reads 1 from the next access on.
The erroring access itself still reads 0 and changes nothing else. A write
of CTRL with bit 8 = 1 clears it and a write with bit 8 = 0 leaves it as it
is, and either write acts on CTRL.APPLY as described in section 3. The APB
reset clears CTRL.ERROR and the core reset leaves it unchanged. CTRL.ERROR
is present from release 1.3 on, and earlier releases read bit 8 as 0.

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

From the first rising edge of ``clk`` in the core reset the core requests
the applied copy by itself, and after the reset it uses the default
configuration until it loads. The APB side answers the request during the
core reset, once it is out of its own reset and idle, with a transfer of
the applied copy, without copying the staging registers, and the core loads
it after the reset at block 1 or later. If a transfer is already in
flight, that one serves. A write of 1 to CTRL.APPLY after the APB side has
taken the request is queued behind this transfer, as for any transfer in
flight.

4 Status transfer
=================

THETA, KAPPA, GAIN, PILOT_SLIPS and LOAD are copies of the core's status,
which the core sends continuously, one complete set per transfer. All five
change together in one ``pclk`` cycle. The fit index in THETA, KAPPA and
GAIN tells which fit the values belong to. The APB reset clears the copies.
A core reset leaves them as they are until the core sends new values.

5 Concurrent requests
=====================

Requests can meet on a register, on a crossing between the clocks or on a
memory. Where two of them fall on one ``pclk`` edge, a read returns the
value from before that edge. A read returns the registers as they stand at
the rising edge of ``pclk`` that ends its setup phase, so a change at that
edge is not seen. The crossings behind these outcomes are described in
the specification (Tramore-CPR carrier phase and gain tracker, section 10).
The outcome of every case is given in the following table.

+------------------------------------+--------------------------------------------------------------------+
| Requests that meet                 | Outcome                                                            |
+====================================+====================================================================+
| A staging register is written      | The write completes and changes only the staging register. The     |
| while a transfer to the core is in | transfer carries the frozen applied copy. The value reaches the    |
| flight                             | core with the next apply, or with a queued one if the write        |
|                                    | completes before the queued copy is made.                          |
+------------------------------------+--------------------------------------------------------------------+
| A staging register is written at   | The copy takes the value from before the write. The written value  |
| the pclk edge at which a queued    | waits for the next apply.                                          |
| apply copies the staging registers |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is written with 1 while | One apply is queued, as described in section 3. Further writes add |
| a transfer is in flight or queued  | nothing.                                                           |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is written with 1 at    | The write counts as made while CTRL.APPLY reads 1. It queues one   |
| the pclk edge at which a transfer  | more transfer, which starts at once, and CTRL.APPLY reads 1        |
| completes                          | throughout.                                                        |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is read in the pclk     | The read returns 1. Reads return 0 from the next cycle, unless an  |
| cycle in which a transfer          | apply is queued or the core's request starts another transfer.     |
| completes                          |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is written with 1 while | The write is taken as usual. Unless it comes before the APB side   |
| the core is in reset               | has taken the core's request, a transfer of the applied copy is    |
|                                    | already in flight, and the write queues one apply. The core then   |
|                                    | loads the applied copy at block 1 or later, and the new            |
|                                    | configuration at a later block, and LOAD counts both loads.        |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is written with 1 in    | The write is taken as usual, and the staging registers, still at   |
| the first access after the APB     | their defaults, are copied. The transfer also serves a request     |
| reset                              | that the core raised in its own reset.                             |
+------------------------------------+--------------------------------------------------------------------+
| CTRL.APPLY is written with 1 in    | The write takes precedence. One transfer carries the staging       |
| the pclk cycle in which the APB    | registers copied by the write and serves the core's request as     |
| side takes the core's request      | well.                                                              |
+------------------------------------+--------------------------------------------------------------------+
| The core requests the applied copy | If the core sees that transfer's request after its reset, the      |
| while a transfer is in flight      | transfer serves it. Otherwise a transfer of the applied copy as it |
|                                    | stands starts once the one in flight completes, unless a queued    |
|                                    | apply's transfer serves it first.                                  |
+------------------------------------+--------------------------------------------------------------------+
| The core requests the applied copy | The request waits and is answered after the APB reset, with the    |
| while the APB side is in reset     | applied copy at its defaults.                                      |
+------------------------------------+--------------------------------------------------------------------+
| An access that completes with an   | CTRL.ERROR is set at the completing edge of the erroring access    |
| error and a write of CTRL with bit | and cleared at that of the write, so the later of the two decides. |
| 8 = 1 in back-to-back accesses     | A read of CTRL in the access after the error returns ERROR = 1.    |
+------------------------------------+--------------------------------------------------------------------+
| CTRL is written with bits 0 and 8  | CTRL.ERROR is cleared, and the write acts on CTRL.APPLY as any     |
| both 1 while a transfer is in      | other write of 1, queuing one apply as described in section 3.     |
| flight                             |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| The APB reset asserts during an    | CTRL.ERROR is 0 from the first pclk edge of the reset. The access  |
| access                             | takes wait states and completes after the reset with the outcome   |
|                                    | of its address then, and it sets CTRL.ERROR only if that           |
|                                    | completion has apb_pslverr = 1.                                    |
+------------------------------------+--------------------------------------------------------------------+
| THETA, KAPPA, GAIN, PILOT_SLIPS or | The read returns the value from before the update. The five        |
| LOAD is read in the pclk cycle in  | registers always hold one complete set, but two reads can return   |
| which the copies are updated       | different sets, which the fit index tells apart.                   |
+------------------------------------+--------------------------------------------------------------------+
| Core reset during a transfer to    | The core's side returns to idle and its copy to the defaults. The  |
| the core                           | core then loads the applied copy at a block boundary after the     |
|                                    | reset, from the transfer in flight or from one that its own        |
|                                    | request starts. A load taken before the reset is lost, and LOAD    |
|                                    | reports the one after it.                                          |
+------------------------------------+--------------------------------------------------------------------+
| Core reset during a status         | The core's request drops and its snapshot is kept, so the APB side |
| transfer                           | captures a complete set or none. The copies keep the old set until |
|                                    | the first transfer after the reset, which carries the reset values |
|                                    | (fit index 0xFFFF).                                                |
+------------------------------------+--------------------------------------------------------------------+
| APB reset during a transfer to the | The request is cleared at the first pclk edge of the reset and the |
| core                               | applied copy at the fourth. The core holds the complete old or the |
|                                    | complete new configuration, and LOAD shows which. Nothing more is  |
|                                    | sent, and the core keeps that configuration while the applied copy |
|                                    | is at its defaults.                                                |
+------------------------------------+--------------------------------------------------------------------+
| APB reset during a status transfer | The copies read 0 from the first pclk edge of the reset. The       |
|                                    | core's snapshot stays frozen, and the first transfer after the     |
|                                    | reset refreshes the copies with a complete set.                    |
+------------------------------------+--------------------------------------------------------------------+
| Both resets together, overlapping  | Each side behaves as for its own reset. After both, the core runs  |
| in any way                         | on the default configuration from beat 0. Its request, raised in   |
|                                    | its reset, is answered with the applied copy at its defaults       |
|                                    | unless an apply comes first. LOAD then shows a load count of 1, or |
|                                    | 2 where an apply was queued behind the transfer for the core's     |
|                                    | request.                                                           |
+------------------------------------+--------------------------------------------------------------------+
| An input beat in the first cycle   | Beats before the third rising edge of clk after rst_n rises are    |
| after the core reset               | ignored. The beat at that edge is beat 0 and is processed like any |
|                                    | other. Its outputs change at the LATENCY-th rising edge after that |
|                                    | edge, and every out_* port is 0 until then.                        |
+------------------------------------+--------------------------------------------------------------------+
| An APB access in the first cycle   | apb_pready stays 0 until the second rising edge of pclk after      |
| after the APB reset                | presetn rises, so the access takes wait states and then completes  |
|                                    | normally. The earliest completion is at the third edge.            |
+------------------------------------+--------------------------------------------------------------------+
| An APB access while the core is in | The access is served normally. Staging writes and CTRL.APPLY are   |
| reset                              | taken, and status reads return the set held before the core reset. |
+------------------------------------+--------------------------------------------------------------------+
| Input beats while the APB side is  | The beats are processed normally with the configuration that the   |
| in reset                           | core holds. The status copies are not updated until the APB reset  |
|                                    | ends.                                                              |
+------------------------------------+--------------------------------------------------------------------+
| A configuration load and a pilot   | The load takes effect on the first beat of a block, and that beat  |
| in the same beat                   | is handled entirely under the new configuration. The load unlocks  |
|                                    | the pilot grid and this pilot locks it at position 0, so it is not |
|                                    | a slip. Its weight is 63 whatever the new table holds.             |
+------------------------------------+--------------------------------------------------------------------+
| Two or more pilots in the beat     | The lowest lane locks the grid. Each higher lane is checked        |
| that locks the pilot grid          | against it, and because PILOT_SPACING acts as at least 4, it       |
|                                    | always counts as a slip.                                           |
+------------------------------------+--------------------------------------------------------------------+
| A load while the energy window and | Each p uses the ENERGY_SCALE of its own beat and each E(k) the     |
| the sums still hold symbols of the | weights of the beat of symbol k. Departing terms are formed again  |
| old configuration                  | from stored fields, so the sums stay exact across the change.      |
+------------------------------------+--------------------------------------------------------------------+
| A frame move and a configuration   | The two are independent, and the order is free.                    |
| load at the same block             |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| The coefficient register is        | Every reader takes the value from before the write. This is how    |
| written in the cycle in which a    | the fit indexes of the specification's schedule are counted.       |
| snapshot is taken or a fit is      |                                                                    |
| selected                           |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| An SRAM is read at the address     | This never happens. The departing word is read in the cycle before |
| written in the same cycle          | its address is written again.                                      |
+------------------------------------+--------------------------------------------------------------------+
| Both reads of the energy pair in   | The two words belong to beats whose numbers differ by an odd       |
| one cycle                          | number, so they always fall in different macros.                   |
+------------------------------------+--------------------------------------------------------------------+
| The solver's multiplier and        | They are used on a fixed schedule every block, so no two uses meet |
| divider                            | and no result waits.                                               |
+------------------------------------+--------------------------------------------------------------------+
