.. ============================================================================
.. integration.rst: Tramore-CPR integration notes
.. ============================================================================

==============================
Tramore-CPR integration notes
==============================

1 Block
=======

Tramore-CPR is one slice of the carrier phase recovery, a flat ASAP7 block
with the top module ``tramore_cpr``. It takes four symbols a cycle from the
equalizer on its west edge and delivers the derotated symbols and the gain
of each block to the demapper on its east edge. It is configured over APB3
on its south edge. The die is 228.528 x 142.830 um (32,641 um^2) with the
origin at its south-west corner, and every coordinate in this document is
in that frame. The six register files stand in one row along the north
edge, which carries no pins.

Signals are routed on M1 to M7 and the supply on M8 and M9. A third of the
M7 tracks is left free from the south edge to the north edge for the
chip's own routes (section 9). The function and the crossings are given
in the specification (Tramore-CPR carrier phase and gain tracker), and the
ports and registers in Tramore-CPR ports and registers.

Figures measured on the layout are those of the sign-off run of release
1.2 (commit 4dfda44, Release 1.2, section 1), or of release 1.0 (commit
29b4e96, Release 1.0, section 2) or 1.1 (commit 975152f, Release 1.1,
section 1) where so named. Release 1.3 changes the metal layers M1 to M5
and the vias V1 to V4 alone, to add ``CTRL.ERROR`` on spare cells (section
14.4), and its figures, from development run 8 (commit df7aafd, Development
run 8), equal release 1.2's unless given for release 1.3. Releases 1.1 and 1.2 changed the RTL's clock
gating, the clock tree, the placement and the ECO stage, but neither the
pins nor the grid, so the pin positions, the port budgets and the grid of
release 1.0 stand.

2 Pins
======

2.1 Edges and layers
--------------------

The pins are placed by edge following the data flow, as listed in the
following table. Positions are the pin's centre line, y on the west and
east edges and x on the south edge, and each range holds its pins at the
pitch given without a gap. Within a range the bits are in no index order.
The abstract LEF gives the exact place of every pin.

========  ===============================================  ====  =====  ======================  ==========
Edge      Ports                                            Pins  Layer  Range (um)              Pitch (um)
========  ===============================================  ====  =====  ======================  ==========
West      ``in_data``, 42 of the bits                      42    M4     y = 63.468 to 79.212    0.384
West      ``in_data``, the other 22 bits, ``in_pilot``,    27    M6     y = 66.576 to 76.560    0.384
          ``in_valid``
East      ``out_data``, 13 of the bits, ``out_gain``,      34    M4     y = 65.004 to 77.676    0.384
          ``out_pilot``, ``out_valid``
East      ``out_data``, the other 51 bits, ``out_block``   52    M6     y = 61.584 to 81.168    0.384
South     ``apb_pwdata[31:8]``                             24    M5     x = 54.252 to 63.084    0.384
South     ``apb_paddr``, ``apb_psel``, ``apb_penable``,    58    M5     x = 69.996 to 91.884    0.384
          ``apb_pwrite``, ``apb_pwdata[7:0]``,
          ``apb_prdata``, ``apb_pready``,
          ``apb_pslverr``, ``presetn``
South     ``pclk``                                         1     M5     x = 95.129
South     ``clk``                                          1     M5     x = 114.264
South     ``test_mode``, ``scan_en``, ``rst_n``            3     M5     x = 117.612 to 118.380  0.384
South     ``scan_out``                                     16    M5     x = 148.332 to 154.092  0.384
South     ``scan_in``                                      16    M5     x = 154.476 to 160.236  0.384
North     none
========  ===============================================  ====  =====  ======================  ==========

The M4 and M5 pins are 0.024 um wide and reach 0.084 um into the die, and
the M6 pins are 0.032 um wide and reach 0.069 um. The two clock pins reach
0.4 um into the die, and they are the only pins off the block's routing
tracks. The centre of ``clk`` lies 0.012 um east of an M5 track and that of
``pclk`` 0.019 um west of one, so the chip's wire joins either of them off
its track.

2.2 Track alignment
-------------------

The block's routing tracks start from its origin as listed in the
following table. The chip's tracks meet the block's where the block's
origin lies on a multiple of 0.192 um in x and y (the common pitch of M4
to M7) from a chip track origin with the same offsets.

=====  ==========  =============  ==========
Layer  Direction   First (um)     Pitch (um)
=====  ==========  =============  ==========
M4     horizontal  y = 0.012      0.048
M5     vertical    x = 0.012      0.048
M6     horizontal  y = 0.016      0.064
M7     vertical    x = 0.016      0.064
M8     horizontal  y = 0.116      0.080
M9     vertical    x = 0.116      0.080
=====  ==========  =============  ==========

3 Port timing
=============

3.1 Budgets
-----------

Each port group takes a share of its clock period outside the block, given
as an input or output delay in the following table. A budget is counted
from the clock edge as it reaches the block's registers on average, and
the register whose clock arrives nearest the mean at every corner serves
as the reference of each port path. The minimum delay of every port is 0.

===========================================  ============  ======================  ===================
Ports                                        Clock         ``func`` (max)          ``shift`` (max)
===========================================  ============  ======================  ===================
``in_valid``, ``in_data``, ``in_pilot``      ``core_clk``  376 ps input            5 ns input
``out_*``                                    ``core_clk``  423 ps output           5 ns output
``apb_*`` inputs                             ``apb_clk``   2.75 ns input           5 ns input
``apb_prdata``, ``apb_pready``,              ``apb_clk``   2.75 ns output          5 ns output
``apb_pslverr``
``scan_in[14:0]``                            ``core_clk``  470.5 ps input          5 ns input
``scan_out[14:0]``                           ``core_clk``  470.5 ps output         5 ns output
``scan_in[15]``                              ``apb_clk``   2.5 ns input            5 ns input
``scan_out[15]``                             ``apb_clk``   2.5 ns output           5 ns output
``rst_n``                                    ``core_clk``  470.5 ps input          held 1
``presetn``                                  ``apb_clk``   2.5 ns input            held 1
``scan_en``                                  ``core_clk``  held 0                  5 ns input, to the
                                                                                   flip-flops of both
                                                                                   clocks
``test_mode``                                ``core_clk``  held 0                  held 1
===========================================  ============  ======================  ===================

The budgets leave the block the rest of each period after the setup
uncertainty. An input path on ``core_clk`` has 941 - 376 - 28 = 537 ps
from the pin to the setup of its first register, an output path
941 - 423 - 28 = 490 ps from its register's clock to the pin, and an APB
path 5000 - 2750 - 150 = 2,100 ps either way. Every output of the
``out_*`` and ``apb_*`` groups comes from a register, every input of the
``in_*`` and ``apb_*`` groups ends at one, and no port path passes through
a register file.

``rst_n`` and ``presetn`` are asynchronous. Their path inside the block to
the reset synchronizer is bounded by one period of their own clock,
counted from the clock edge, and hold is not checked on it. Where the chip
needs beat 0 on a known cycle, it releases ``rst_n`` from a register on
``core_clk`` within the budget of the table, so that the pin changes away
from a rising edge (section 5.2).

3.2 Clock arrival
-----------------

The chip balances its clock tree against the block's own insertion delay,
so that the block's registers see each edge at the same time as the
registers at the far end of each port path. In the sign-off run of
release 1.2 the mean ``core_clk`` arrival at the block's 14,691 clock
sinks was 288.7 ps after the ``clk`` pin at SS (252 ps in release 1.0),
the arrivals spread from 250.0 to 315.5 ps, and the port registers lay
within 33.3 ps of the mean, against a limit of 47 ps (5% of the core
period). The later arrival comes from the BUFx4 leaves and the trunk of
BUFx8 of release 1.2's tree.

3.3 Drivers and loads
---------------------

The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 3 fF. The Liberty views are written without
the driver, so the chip times its own driver and load at each pin with
them.

3.4 Margins
-----------

The slacks of the extracted final layout in the sign-off run of release
1.0 are given in the following table, with 5% OCV and the port budgets of
section 3.1.

=========  ======  ===============  ===============
Mode       Corner  Setup slack      Hold slack
=========  ======  ===============  ===============
``func``   SS      +7.5 ps          +13.1 ps
``func``   TT      +223.8 ps        +11.7 ps
``func``   FF      +269.0 ps        +9.4 ps
``shift``  SS      +2,703.9 ps      +13.1 ps
``shift``  FF      +3,400.0 ps      +9.4 ps
=========  ======  ===============  ===============

The block's hold margin is repaired to about 10 ps on the extracted
wires, which leaves room for the few ps that a chip's flat timing reads
worse than the block alone.

4 Clocks
========

The block has two clocks, which are asynchronous to each other, and two
modes. They are listed in the following table.

============  ========  ==========  ==========  =================  ================
Clock         Port      ``func``    ``shift``   Setup uncertainty  Hold uncertainty
============  ========  ==========  ==========  =================  ================
``core_clk``  ``clk``   941 ps      10 ns       28 ps              8 ps
``apb_clk``   ``pclk``  5 ns        10 ns       150 ps             8 ps
============  ========  ==========  ==========  =================  ================

The core period is set by the symbol rate, four symbols a cycle at
4.25 GBd. The two clocks need no phase relation, and the chip must not
time paths between them. Every signal between them passes one of
two crossings inside the block. The configuration crossing carries the
applied copy of the configuration from ``pclk`` to the core, and the
status crossing carries the fitted coefficients, the slip count and LOAD
back. Each is a four-phase handshake whose request and acknowledge pass a
two-flop synchronizer, while the data, frozen during the transfer, is
bounded to one core period (941 ps) with clock latency ignored. A status
round trip takes about 24 ns (specification, section 10.4).

The configuration crossing delivers one whole configuration while
4 T_apb >= 19 T_core (specification, section 10.1): a core period of at
most 1.05 ns with ``pclk`` at 5 ns, or ``pclk`` at no more than 224 MHz
with the core clock at 941 ps. ``pclk`` may be slower. The core clock may
be slower only within that bound, and outside it a queued apply can mix
two configurations for up to three blocks.

Both clocks must run while either reset is asserted, because every
register but those of the two reset synchronizers takes a synchronous
reset.

Of the 15,290 scan flip-flops, 5,865 are clocked through the block's 114
clock gates, as listed in the following table. Every gate is an
``ICGx1_ASAP7_75t_R`` with its ``SE`` pin on ``scan_en``, so every gated
register is clocked while ``scan_en`` is 1. The gates are inside the
block's clock tree, and the chip sees only the ``clk`` and ``pclk`` pins.

================================  =====  ===========  =========================================
Gated banks                       Gates  Flip-flops   Gate opens
================================  =====  ===========  =========================================
Divider stages                    17     1,731        When the stage before holds a division,
                                                      3 cycles in 8
Rotating delay banks              25     1,204        On its turn, 1 cycle in 11 or in 3, and
                                                      every cycle of the core reset
Solver, sums snapshot, fits,      72     2,930        On the solver's schedule, a load or an
configuration and register file                       APB access, and on each domain's reset
================================  =====  ===========  =========================================

5 Resets
========

5.1 Lengths and effects
-----------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum lengths, counted in rising
edges of the domain's own clock with the pin low, and the effect of each
reset are given in the following table.

=============  ==================  ==============================================  =====================================
Reset          Minimum length      Returns to reset values                         Keeps
=============  ==================  ==============================================  =====================================
``rst_n``      32 ``clk`` edges    The core's pipelines, window, sums, frame,      Register file contents, the status
                                   coefficients (fit index 0xFFFF), pilot grid     snapshot, every APB register and the
                                   and slip count, block counter, core copy of     applied copy
                                   the configuration, LOAD, the core side of
                                   both handshakes
``presetn``    8 ``pclk`` edges    Staging registers, CTRL, status copies, the     Everything in the core, which runs
                                   APB side of both handshakes, and the applied    on with the configuration it holds
                                   copy from the fourth edge
=============  ==================  ==============================================  =====================================

A reset must last one handshake round trip of 4 x T_core + 4 x T_apb,
23.8 ns at the periods of section 4 (specification, section 9.5). The
lengths in the table cover it at those periods. ``pclk`` may be slower,
and the round trip then grows, which a reset must still cover. The core
clock may be slower only within the bound of section 4 (specification,
section 10.1), a core period of at most 1.05 ns with ``pclk`` at 5 ns. The
two resets may be asserted and released in any order and may overlap.

5.2 Release
-----------

Beat 0 is the beat on the input pins at the third rising edge of ``clk``
after ``rst_n`` rises, when ``rst_n`` changes away from a rising edge.
Beats before it are ignored, and every ``out_*`` pin is 0 from the first
rising edge in the reset until the output of beat 0. ``apb_pready`` is 0
during the APB reset and until the second rising edge of ``pclk`` after
``presetn`` rises, so the first access completes at the third edge at the
earliest. No port accepts a transfer while the logic behind it is in reset.

6 Configuration
===============

The core runs on its default configuration after the core reset and loads
a new one at a block boundary, while the traffic goes on. A configuration
is brought up in this order:

1. Start both clocks, assert both resets for at least their minimum
   lengths, and release them in either order.
2. Write the staging registers ENERGY_SCALE, PILOT_SPACING, WEIGHT[0] to
   WEIGHT[2] and RELIABILITY[0] to RELIABILITY[31], in any order.
   WINDOW_TAPS is 5, so the window has three weights.
3. Write 1 to CTRL.APPLY.
4. Read CTRL.APPLY until it reads 0, then read LOAD until its load count
   LOAD[31:24] has advanced. LOAD[23:0] then holds the block b from which
   the core uses the new configuration.

Within the clock range of section 4, every setting of one apply reaches the
core together. The outputs of the first beat of block b change at rising
edge 8b + 209 of ``clk``, counted from the edge that sampled beat 0. A
staging write after step 3 waits for the next apply, and a second write of 1
to CTRL.APPLY during a transfer is queued. From the first rising edge of
``clk`` in the core reset the core requests the applied copy by itself, and
the APB side answers during that reset once it is out of its own. The load
that answers it is counted in LOAD like any other, so an apply written
during the core reset after that answer has begun is loaded at a later
block, and LOAD counts two loads. The default values and the outcome of
every access that meets another are given in Tramore-CPR ports and registers
(sections 2, 3 and 5).

The fitted THETA, KAPPA and GAIN can be read at any time. The fit index
in their upper half tells which fit a value belongs to, and it advances in
steps of about three or four between reads, because a status transfer
takes longer than one fit.

From release 1.3, CTRL[8] is ``CTRL.ERROR``, which records that an access
completed with ``apb_pslverr`` = 1 since it was last cleared. Software
reads CTRL to see it and writes CTRL with bit 8 = 1 to clear it, and a
write of CTRL with bit 8 = 0, such as step 3 above, leaves it as it is.
The APB reset clears it and the core reset does not. In releases 1.0 to
1.2 the bit reads 0.

7 Latency and throughput
========================

The block takes four symbols on every ``clk`` cycle and never stalls, so it
has no ready signal. ``in_valid`` may be low in any cycle, and an invalid
beat is carried as zero data. The outputs of every beat, valid or not,
change at the 209th rising edge of ``clk`` after the edge that sampled the
beat (196.7 ns at 941 ps), against a limit of 300, and the next edge, the
210th, is the first to sample them. ``out_valid`` and ``out_pilot`` follow
the input's flags, ``out_block`` marks the first beat of each block of 8,
and ``out_gain`` holds that block's gain for its 8 beats. The fit covers the
last 256 beats, so for the first 256 beats after the core reset it rests on
a partly filled window.

8 Scan
======

8.1 Chains
----------

Scan inserts 16 chains from ``scan_in[i]`` to ``scan_out[i]``, listed in
the following table. No chain mixes clocks, so none needs a lockup latch.

=========  ============  ===============================  ============
Chains     Clock         Contents                         Flip-flops
=========  ============  ===============================  ============
0 to 14    ``core_clk``  Every core scan flip-flop        979 or 980
15         ``apb_clk``   Every APB scan flip-flop         601
=========  ============  ===============================  ============

The four flip-flops of the two reset synchronizers and the spare
flip-flops (section 14) are left out. From release 1.3 one spare flip-flop
holds ``CTRL.ERROR`` (section 14.4), so one functional flip-flop is outside
the chains: it can be neither loaded nor observed by scan, and its logic is
not covered by scan patterns. The core chains set the shift time,
about 9.8 us at 10 ns. Each core chain follows the leaves of the clock
tree, so that most of its links join registers on one leaf net.

8.2 Use of test_mode and scan_en
--------------------------------

In ``func`` both ``test_mode`` and ``scan_en`` are held at 0. A chain is
shifted with ``test_mode`` held at 1 throughout, ``scan_en`` at 1 and both
resets held inactive, on both clocks at 10 ns. Every clock gate opens on
``scan_en``, so gated banks shift as well. ``test_mode`` bypasses the reset
synchronizers, so that in test each domain's reset follows its pin. After
the last shift, and before any use in ``func``, both resets must be
asserted for at least their minimum lengths (section 5), since the shift
leaves arbitrary values in the core's pipelines and in the APB registers,
``CTRL.ERROR`` included.

``scan_en`` is timed in ``shift`` against both shift clocks with its port
budget of 5 ns, which covers its tree to every scan flip-flop and clock
gate, and the change from shift to capture is checked at the shift
period. No faster capture is constrained. In the sign-off run of release
1.0 the worst ``shift`` path at SS was from ``scan_en``, with a setup slack
of +2,703.9 ps, its worst hold slack at FF was +14.9 ps, and a pattern
passed intact through every chain of the final netlist.

9 Routing over the block
========================

9.1 M7 reserve
--------------

The chip may route north to south over the block on the reserved M7
tracks only. The M7 tracks lie at x = 0.016 + 0.064 k um for k = 0 to
3,570. The die is divided into periods of 9.6 um (150 tracks) from its west
edge, and the first 50 tracks of each period are reserved, which makes
1,200 tracks in 24 stripes, 33.6% of the M7 tracks. Stripe s holds the
tracks k = 150 s to 150 s + 49, with centres from x = 9.6 s + 0.016 to
9.6 s + 3.152 um, and is free from y = 0 to 142.830 um. The centres of the
stripes are given in the following table.

======  ==================  ======  ==================  ======  ==================
Stripe  Centres x (um)      Stripe  Centres x (um)      Stripe  Centres x (um)
======  ==================  ======  ==================  ======  ==================
0       0.016 to 3.152      8       76.816 to 79.952    16      153.616 to 156.752
1       9.616 to 12.752     9       86.416 to 89.552    17      163.216 to 166.352
2       19.216 to 22.352    10      96.016 to 99.152    18      172.816 to 175.952
3       28.816 to 31.952    11      105.616 to 108.752  19      182.416 to 185.552
4       38.416 to 41.552    12      115.216 to 118.352  20      192.016 to 195.152
5       48.016 to 51.152    13      124.816 to 127.952  21      201.616 to 204.752
6       57.616 to 60.752    14      134.416 to 137.552  22      211.216 to 214.352
7       67.216 to 70.352    15      144.016 to 147.152  23      220.816 to 223.952
======  ==================  ======  ==================  ======  ==================

A chip wire on a reserved track is 0.032 um wide, centred on the track,
and runs straight across. It cannot change track over the block, because
M6 below belongs to the block and M8 above carries the supply. The block's
own M7 shapes keep their spacing to wires on the reserved tracks. In the
routed database of release 1.0 no shape of the block lay on a reserved
track, and the busiest 10 x 10 um region used 28.0% of its M7 tracks,
against a limit of two-thirds (runs/m7_report.rst).

9.2 Keep-outs
-------------

The block is a hard boundary over its whole die. M1 to M6 belong to the
block and are closed to the chip. M7 is open on the reserved tracks alone.
M8 carries the straps over the register files and the pads of the via
stacks under every M9 strap, and M9 carries the block's supply pins, so
the chip routes no signal on M8 or M9 over the block. The abstract LEF
gives every M8 and M9 shape that is not part of a supply pin as an
obstruction, so that the chip's own M8 and M9 straps keep their spacing to
the pads. The chip's wires reach the signal pins at the die edge on the
pin's own layer.

10 Power
========

10.1 Supply pins
----------------

The block's supply pins are its M9 straps, 0.8 um wide and one pair in
every 9.6 um period from the die's west edge, as listed in the following
table. Every strap covers y = 1.07 to 141.76 um.

=====  ======  ===========  ===========================================
Net    Layer   Straps       Left edges (um)
=====  ======  ===========  ===========================================
VDD    M9      24           x = 5.3 + 9.6 n, n = 0 to 23 (5.3 to 226.1)
VSS    M9      23           x = 6.7 + 9.6 n, n = 0 to 22 (6.7 to 217.9)
=====  ======  ===========  ===========================================

The last period has no VSS strap, because it would cross the core's east
edge. The straps sit after the reserved M7 tracks of their period, so the
via stacks below them stay off the reserve. The M1 and M2 rails of every
row climb to the M9 straps in via stacks, and each register file's M4
supply pins reach them through M5 straps over the macro and M8 straps
across it.

The chip's grid must connect to every strap of both nets, on M9 at the
north and south ends of the straps or from above through V9. The drop
figure of section 10.2 takes every strap as held at the supply along its
whole length, so a strap fed at fewer points adds drop that is the
chip's.

10.2 IR-drop share
------------------

The static IR drop within the block is limited to 3% of the supply on each
rail (18.9 mV at 0.63 V), from the M9 pins to the cells. The drop of the
chip's own grid up to the M9 pins is counted apart, and the two add, so
the chip's drop to the pins must fit in what its own limit leaves after
the block's 3%. In the sign-off run of release 1.2 the worse rail
dropped 1.36% (9.5 mV; 1.53% in releases 1.0 and 1.1) with the workload's activity and 4 mW added for
each register file, an estimate because of the register files' views
(section 11).

10.3 Power
----------

The block drew 117.1 mW at TT with the workload's activity in the sign-off
run of release 1.2, of which 59.3 mW is the register files' estimate, as
listed by group in the following table with release 1.1's figures. The
114 clock gates (section 4) hold the divider's stages and the rotating
delay banks still in the cycles without data. Most cells off the critical
paths are RVT, and the leakage at SS, 100 C is 0.774 mW for the block
(0.705 mW in release 1.1) and 0.773 mW for the register files' typical
view.

==============  ==========  ===========  ============
Group           Power (mW)  Leakage, TT  Release 1.1
                            (mW)         (mW)
==============  ==========  ===========  ============
Clock           7.34        0.01         8.99
Sequential      21.74       0.01         24.36
Combinational   28.78       0.10         30.22
Block           57.87       0.12         63.57
Register files  59.27       0.77         59.28
Total           117.14      0.89         122.85
==============  ==========  ===========  ============

11 Estimates
============

The register files are ``fakeregfile_128x64`` macros with a typical-only
Liberty view and no layout in the kit, so the figures that rest on them
are estimates, as listed in the following table.

======================  =================================================================
Figure                  Basis
======================  =================================================================
Timing through a        Typical view at every corner, with a 10% derate in place of 5%
register file
Power                   59.3 mW of the 117.1 mW, from the typical view with 4 mW added
                        for each macro, in the sign-off run of release 1.2
Static IR drop          The same power, so the 1.36% of the same run
======================  =================================================================

The port budgets of section 3 do not depend on these views, because no
port path passes through a register file.

12 Known weaknesses
===================

The weaknesses that matter to the chip are listed below.

- The register files have a typical-only view, so the timing through
  them, their power and the IR drop are estimates (section 11).
- The abstract LEF has no antenna data.
- ``write_timing_model`` leaves out the timing derates, so every check
  and clock-to-output figure of the Liberty views is set from the derated
  flat timing of the same session, and the views check compares them with
  a second, separate timing run (section 13.2). The clock-to-output
  tables are exact only at the 3 fF load of the budgets.
- The DRC deck ran on 69 of the die's 345 windows, drawn by its default
  seed, so faults may stand in windows that were not drawn. ASAP7 has no
  LVS deck, so LVS traced the GDS's metal to the cells' pins and
  extracted no device.
- The block is about twice the planned size, 105,000 cells at every window
  length, so the die is 228.528 x 142.830 um and not the planned
  172 x 108 um.
- The bench does not reach the test-mode side of the reset synchronizer,
  so the reset bypass used in scan test is not simulated.
- From release 1.3 ``CTRL.ERROR`` is held by a spare flip-flop without
  scan, so the logic that sets and clears it and its path into
  ``apb_prdata[8]`` are not tested by scan patterns.
- The fitted kappa of the workload run is held to 15% of its true value,
  because the 8-bit input quantizes the phase of the inner 16QAM points
  and biases the fit.

13 Hand-off views
=================

13.1 Files
----------

``make views`` writes the hand-off views of the final layout into
``build/views``, as listed in the following table, and ``make views-check``
checks them.

==================================  ====================================================================
File                                Contents
==================================  ====================================================================
``tramore_cpr.gds``                 Layout of the final database. The six register file cells are
                                    empty, because the kit has no layout for them.
``tramore_cpr.lef``                 Abstract of the block. The supply pins are the M9 straps and the
                                    M8 straps over the register files. M1 to M6 are closed whole and
                                    M7 except on the reserved tracks. Every other M8 and M9 shape lies
                                    under an obstruction.
``tramore_cpr_SS_late.lib``,        Late timing model of the ``func`` mode at SS, TT and FF from the
``tramore_cpr_TT_late.lib``,        extracted layout, without input drivers (section 13.2)
``tramore_cpr_FF_late.lib``
``tramore_cpr_SS_early.lib``,       Early timing model of the same mode and corners (section 13.2)
``tramore_cpr_TT_early.lib``,
``tramore_cpr_FF_early.lib``
``tramore_cpr.v``                   Final netlist without physical cells
``tramore_cpr_physical.v``          Final netlist with the tap, fill and decap cells and the supply
                                    connections
``tramore_cpr_SS.spef``,            Parasitics of the final layout. The kit has one set of extraction
``tramore_cpr_TT.spef``,            rules, so the three files are the same.
``tramore_cpr_FF.spef``
``tramore_cpr_func.sdc``,           Constraints of each mode, stand-alone, with every budget's
``tramore_cpr_shift.sdc``           reference register given by name
``model.tar.gz``                    Bit-exact reference model
``signoff.json``                    Verdict and figures of the sign-off run that judged the layout
==================================  ====================================================================

The M8 and M9 obstructions are the fill and via pads of the stacks under
the M9 straps, 11,493 rectangles on M8 in the views of release 1.0's
layout. Every M9 shape lies within a supply pin, so M9 has none.

13.2 Timing models
------------------

Each corner has a late and an early view, both written in one session
with only that corner's libraries loaded. The chip reads the two views of
one corner as a pair, the late view with ``read_liberty -max`` and the
early view with ``read_liberty -min``. OpenSTA then takes each check from
the view of its own side, as listed in the following table.

=========================================  =====  =====================  ===========
Check at the chip                          View   Liberty arc            Block paths
=========================================  =====  =====================  ===========
Setup at the block's inputs                late   ``setup_rising``       max
Hold at the block's inputs                 early  ``hold_rising``        min
Recovery at ``rst_n`` and ``presetn``      late   ``recovery_rising``    max
Removal at ``rst_n`` and ``presetn``       early  ``removal_rising``     min
Setup at registers fed by the outputs      late   ``rising_edge``        max
Hold at registers fed by the outputs       early  ``rising_edge``        min
=========================================  =====  =====================  ===========

Both views carry the same arcs and the same setup, hold, recovery and
removal figures, so that OpenSTA can pair them, and they differ in the
clock-to-output tables alone. Every figure is taken from the block's own
timing with the 5% OCV of sign-off (10% through the register files), so
the chip must not derate the block's arcs again. Each clock-to-output
table keeps the tool's slope with load and is moved to the block's own
arrival at the 3 fF load of the budgets. Arcs through a register file rest
on its typical-only view and are estimates, which each file notes.

The block's own constraints bound the path of each reset pin by one period
and check no hold on it (section 3.1). The views are written without those
two exceptions, so that each reset pin carries its recovery and removal
against its own clock, and the chip can check that a release reaches the
pin away from the clock edge (section 5.2). The figures of the views of
release 1.3's patched layout, from development run 8 (Development run 8,
section 4), are given in the following table, with the clock-to-output at
3 fF, as ``make views-figures`` prints them. Release 1.2's views differ by
at most 0.8 ps, on the ``presetn`` arcs and the late-above-early range.

======  ================  ================  =================  ===========================  ===========================
Corner  Late clock-to-    Early clock-to-   Late above early   ``rst_n`` recovery,          ``presetn`` recovery,
        output (ps)       output (ps)       (ps)               removal (ps)                 removal (ps)
======  ================  ================  =================  ===========================  ===========================
SS      349.1 to 679.8    295.7 to 592.5    52.5 to 141.0      -240.6, 310.5                -186.0, 230.3
TT      245.4 to 489.3    209.4 to 426.8    35.4 to 97.5       -184.9, 236.9                -140.2, 175.5
FF      186.5 to 379.7    160.2 to 330.4    26.0 to 70.8       -151.3, 191.1                -115.0, 143.2
======  ================  ================  =================  ===========================  ===========================

From release 1.3 ``apb_pwdata[8]`` is read, by ``CTRL.ERROR``, and the
views give it setup and hold arcs to ``pclk``, listed in the following
table with ``apb_pwdata[0]`` for comparison (rising and falling data).
Its hold is that of the other APB inputs, which the spare delay stages of
the change give it, and its setup is short, since the flag's flip-flop is
a few gates from the pin.

=================  ======  ======================  ======================
Input              Corner  Setup (ps)              Hold (ps)
=================  ======  ======================  ======================
``apb_pwdata[8]``  SS      -16.2, -6.9             104.5, 79.9
``apb_pwdata[8]``  TT      -22.5, -17.9            86.1, 68.3
``apb_pwdata[8]``  FF      -24.7, -23.5            75.3, 60.2
``apb_pwdata[0]``  SS      827.5, 726.4            107.6, 117.5
``apb_pwdata[0]``  FF      368.9, 365.0            69.9, 78.4
=================  ======  ======================  ======================

By port at SS, the late clock-to-output is 416.6 to 478.1 ps on
``out_data``, 427.4 to 467.2 ps on ``out_pilot``, 431.9 ps on
``out_valid``, 447.1 ps on ``out_block`` and 572.1 to 641.4 ps on
``out_gain``; 473.0 to 679.8 ps on the scan outputs, whose chains end
where the stitching by clock leaf leaves them; and 349.4 to 676.8 ps on
the APB outputs, ``apb_pready`` the largest, on the 5 ns APB clock. In the
views of release 1.0 the late clock-to-output at SS ranged from 340.7 to
568.1 ps.

13.3 Views check
----------------

``make views-check`` compares each view with the final database and with
the block's flat timing, corner by corner. Every setup and recovery figure
of both views must lie within 5 ps of the block's max paths and every hold
and removal figure within 5 ps of its min paths. The late clock-to-output
is held to the max arrival and the early one to the min arrival. The
abstract must leave no M8 or M9 shape of the database outside its pins and
obstructions, and it may put no M8 or M9 obstruction where the block has
no metal. ``make views-bad`` runs the checks on faulty copies, each of
which must fail. Among them are a late view at SS with the setup of
``in_valid`` and the recovery of ``rst_n`` 10 ps larger, the late view at
SS in place of the early one, and an abstract with the obstruction of one
M8 pad taken out.

14 Spare cells
==============

14.1 Groups
-----------

The block carries spare cells in its base layers, so that a later change of
the function can be made in the metal layers alone. They stand in 132
groups, and every group holds the 13 cells listed in the following table,
abutted in one row from the west in the order given.

===========  ========================  ====  =========================================
Suffix       Cell                      Vt    Purpose
===========  ========================  ====  =========================================
``tie``      ``TIELOx1_ASAP7_75t_L``   LVT   Holds the group's tie net low
``inv_a``    ``INVx1_ASAP7_75t_L``     LVT   Inverter
``inv_b``    ``INVx2_ASAP7_75t_L``     LVT   Inverter of double strength
``buf_a``    ``BUFx2_ASAP7_75t_L``     LVT   Buffer
``nand2``    ``NAND2x1_ASAP7_75t_L``   LVT   Two-input NAND
``nor2``     ``NOR2x1_ASAP7_75t_L``    LVT   Two-input NOR
``aoi21``    ``AOI21x1_ASAP7_75t_L``   LVT   AND-OR-invert
``oai21``    ``OAI21x1_ASAP7_75t_L``   LVT   OR-AND-invert
``mux_and``  ``AO22x1_ASAP7_75t_L``    LVT   Two-input multiplexer with ``mux_inv``
``mux_inv``  ``INVx1_ASAP7_75t_L``     LVT   Select inverter of the multiplexer
``flop``     ``DFFHQNx1_ASAP7_75t_L``  LVT   Flip-flop without scan
``inv_s``    ``INVx2_ASAP7_75t_SL``    SLVT  Inverter for a path near the core period
``buf_s``    ``BUFx4_ASAP7_75t_SL``    SLVT  Buffer for a path near the core period
===========  ========================  ====  =========================================

The library has no two-input multiplexer, so ``mux_and`` and ``mux_inv``
form one. The select drives A1 of ``mux_and`` and the input of
``mux_inv``, whose output drives B1, and the two data inputs go to A2
(select high) and B2 (select low). Most cells are LVT. The SLVT inverter
and buffer serve a change on a path that must still meet the core clock at
SS.

A group is 4.644 um wide and one row (0.270 um) high, 1.254 um^2. The 132
groups take 165.5 um^2, 1.1% of the 15,095 um^2 of standard cells in the
scan-replaced netlist before placement.

14.2 Grid
---------

The groups are spread over the standard-cell area in 12 columns and 11
rows. The grid covers x = 1.080 to 227.448 um and y = 1.080 to 106.144 um,
which ends 2 um below the register files, at a pitch of 18.864 um in x
and 9.551 um in y. A group is placed at the free span of a row nearest the
centre of its grid cell. The groups are placed after the power grid and
before global placement, with the status FIRM, so that placement, the
clock tree, routing and the ECO stage leave them in place.

14.3 Names and tie-off
----------------------

A group is named ``r<row>c<column>``, counted from 00 at the south-west
corner, and each of its cells ``spare_<group>_<suffix>``. For example,
``spare_r03c07_nand2`` is the NAND of the group in the fourth row from the
south and the eighth column from the west.

Every input of a group is on the group's own net ``spare_<group>_tie_low``,
which its tie cell holds low, and every output is open. The flip-flop's
clock and data are on the tie net as well, so it never switches and it is
on no scan chain. The cells and tie nets carry dont_touch in the database,
to keep timing repair off them, with the exception of the flip-flops,
because the clock tree builder stops on a dont_touch flip-flop.

14.4 Use in an ECO
------------------

An ECO takes the cells that it needs from the group nearest the logic it
changes. Each input that it uses is disconnected from the tie net and
connected to the design's net, and the output is connected to the net
that the cell is to drive. Inputs left unused stay on the tie net. Only
the changed nets are routed again, so the base layers stay as they are.
OpenDB refuses to connect a pin of a dont_touch cell or net, so the ECO
clears dont_touch on the cells and tie net that it changes. A flip-flop
taken into use has its clock pin connected to a clock net like any other
input, and it stays off the scan chains.

``make spare-check`` holds the final layout to the list of section 14.5
and to the list of spares in use, ``doc/spare_cells_in_use.txt``, which
``make spare-in-use`` writes from the ECO's patch script. It fails when a
listed cell is missing or has another master, place, orientation or status
than FIRM, when an input of an unused spare is off its own group's tie
net, when a pin of a spare in use is on no net or still on its tie net, or
its output drives nothing, when a tie net reaches a pin outside its group,
when an unused spare's output drives a net with another pin, and when a
cell named ``spare_*`` is not listed.

Release 1.3 takes 18 spares from two adjacent groups beside the register
file and the ``apb_pwdata[8]`` pin, 11 from ``r00c03`` and 7 from
``r00c04``, for ``CTRL.ERROR`` (specification, section 16). They are listed
in the following table. The 1,698 cells left are the 132 tie cells and
1,566 unused spares: ``r00c03`` keeps its AOI21, ``r00c04`` its NAND2,
OAI21, AO22, DFFHQNx1 and SLVT INVx2, and the other 130 groups all 13.

========  =====================================================
Group     Spares in use
========  =====================================================
r00c03    buf_a, mux_inv, inv_s, nand2, inv_a, oai21, inv_b,
          nor2, buf_s, mux_and, flop
r00c04    buf_a, mux_inv, inv_b, buf_s, nor2, aoi21, inv_a
========  =====================================================

The flip-flop ``spare_r00c03_flop`` is clocked from the ungated ``pclk``
leaf ``clknet_1_1__leaf_pclk_regs``. The change uses the masks M1, V1, M2,
V2, M3, V3, M4, V4 and M5. Every other layer, V5 and M6 to M9 among them,
and every cell are as release 1.2 left them.

14.5 Locations
--------------

The location of every group, as placed by the spares stage, is given in
the following table, which ``make spare-table`` generates from that
stage's database. x and y give the south-west corner of the group's first
cell, the orientation is that of its row, and the other cells follow to
the east, abutted, in the order listed.

.. csv-table::
   :file: spare_cells.csv
   :header-rows: 2
   :widths: 8 8 8 10 66
