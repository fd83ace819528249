.. ============================================================================
.. power.rst: power of release 1.0 and its recovery in release 1.1
.. ============================================================================

==========================================
Power: release 1.0 and recovery
==========================================

1 Release 1.0
=============

1.1 Source
----------

The figures in this section are those of the sign-off run of release 1.0
(commit 29b4e96, recorded in Release 1.0 from a clean checkout), read from
its ``report.json`` and ``power/instances.tsv`` by
``scripts/power_breakdown.py``. Power is taken at TT on the extracted final
layout with the activity of the workload run on the final netlist, at the
signed-off period of 941 ps. The leakage at SS, 100 C is read from the same
final database by ``scripts/leakage.tcl`` (``make power-report``).

1.2 By group and kind
---------------------

The block's own power is the total less the register files, whose figure
is their typical Liberty view plus a fixed 4 mW each. It splits as given in
the following table.

.. table::

   ==============  ========  =========  =======  ======
   Group (mW)      Internal  Switching  Leakage  Total
   ==============  ========  =========  =======  ======
   Clock           3.67      5.41       0.01     9.08
   Sequential      21.96     3.24       0.04     25.24
   Combinational   15.08     15.69      0.18     30.95
   Block           40.71     24.34      0.22     65.27
   Register files                                59.28
   Total                                         124.55
   ==============  ========  =========  =======  ======

Leakage at SS, 100 C is 1.449 mW for the block and 0.773 mW for the
register files (typical view), against 0.22 mW for the block at TT.

1.3 Where the block's power goes
--------------------------------

The following table gives the block's power by the role of each cell.

.. table::

   ==================================  ======  ==========
   Role                                Cells   Power (mW)
   ==================================  ======  ==========
   Scan flip-flops (SDFHx1, all LVT)   15,176  25.24
   Logic                               73,644  21.21
   Clock tree and clock gates          1,417   9.08
   Synthesis buffers                   5,459   5.80
   Inverters                           10,887  1.70
   Hold buffers                        8,008   1.20
   Repair buffers                      1,221   0.94
   Port buffers                        229     0.10
   ==================================  ======  ==========

The flip-flops are the largest part, and most of it does not depend on
their data. Of the 15,176, 12,234 are clocked every cycle and draw
24.72 mW, 2.0 uW each. The other 2,942 sit behind the 72 clock gates and
draw 0.52 mW. Flip-flops whose output toggles less than once in a thousand
cycles still draw 1.33 uW each, which is the cost of the clock pin alone.
The design is a stream pipeline, so nearly every register takes new data
each cycle. Only 94 registers with an enable in the RTL are not behind a
clock gate (0.14 mW), so gating by enables has nothing left to take. The
registers that hold still in the workload (1,592 below one toggle in a
thousand, 2.12 mW) are constant bits of wider fields and the divider's
pipeline between loads, which no enable of the design describes.

The clock tree has 692 leaf BUFx8 with 19.3 sinks each, 243 leaf BUFx12f
with 8.3, 199 BUFx12f above them and 43 delay buffers, all LVT. Its
switching power (5.41 mW) is mostly the 15,176 clock pins of 0.49 fF, and
its internal power (3.67 mW) is that of the buffers. The synthesis buffers
are mostly SLVT BUFx2 (4,191 cells, 4.46 mW), left from technology mapping
for speed. The logic is mostly RVT (80,333 cells of the block are RVT,
19,562 LVT and 16,150 SLVT).

Among the units, the registers draw as given in the following table. The
flat netlist keeps the unit in the register names only, so the logic is
not split by unit.

.. table::

   =================  ==========
   Unit               Registers
                      (mW)
   =================  ==========
   u_slicer           6.72
   u_terms            5.07
   u_solver           5.07
   u_energy_window    3.89
   u_final_derotator  3.32
   u_window_sums      0.68
   u_input_stage      0.40
   =================  ==========

2 Methods
=========

2.1 Threshold-voltage recovery by slack
---------------------------------------

The ECO stage moves every cell with setup slack above 150, 80, 40 and
20 ps in turn one flavor up (SLVT to LVT to RVT) and takes back the moves
on each path that then ends below 5 ps of setup at SS or 10 ps of hold at
FF. Clock drivers, spares, dont_touch cells and macros are left as they
are. The swap keeps the footprint and the pins, so no wire changes.

Measured first on release 1.0's final layout (own OpenROAD session with
sign-off's TT parasitics and activity, before the stage was written):

.. table::

   =========================  ============  ===========  ==========
   Figure                     Release 1.0   Recovered    Change
   =========================  ============  ===========  ==========
   Power, own session (mW)    100.42        98.65        -1.78
   Sequential (mW)            25.2          24.4         -0.8
   Setup at SS (ps)           +7.5          +5.0         -2.5
   Hold at FF (ps)            +9.4          +10.1        +0.7
   =========================  ============  ===========  ==========

The own session counts the register files' Liberty power but not their
fixed estimate, so its total is 24 mW below sign-off's.

In the flow of release 1.1 the stage moved 31,811 cells. Hold at FF rose
from +7.1 to +10.7 ps on the same wires, so the first repair round added 35
cells and rerouted 187 nets, where release 1.0's rerouted 423. The sign-off power of the result is given in section 3.
Kept.

2.2 Downsizing
--------------

``repair_timing -recover_power 100`` was run twice. On release 1.0's
final layout, outside a global-routing session, it stopped with a
segmentation fault in the global router's update of a resized cell's nets.
Inside the global-route stage of a development run, after the timing
repair had left setup at -19.0 ps on the estimates, it reported no
finished iteration in 9 minutes and the run was stopped. Sizing down by
hand has little to take: the 19,905 XNOR2 and XOR2 cells of the block are
x2, which in this library has less input capacitance (0.97 against
1.52 fF) and less area than x1, and the xp sizes are barred by the
platform's dont-use list. Not kept.

2.3 Smaller clock leaf buffers
------------------------------

The tree builder drove every cluster of about 20 clock pins from a
BUFx8, whose internal power was 2.6 mW of the tree's 3.7. A development
run (development run 3, the flow of release 1.1 with
``-sink_clustering_buffer BUFx4_ASAP7_75t_L``) built the same clusters on
BUFx4. The tree's worst setup slack before repair fell from -42.6 to
-64.0 ps and its hold misses grew, so the tree stage added 8,146 hold
buffers where release 1.1's adds 7,513. After routing and the ECO stage
the run ended at +2.6 ps of setup at SS and +10.7 ps of hold at FF, and
sign-off's power check (``--only power``) measured it as given in the
following table.

.. table::

   =============  ============  ============  ============
   Block (mW)     Release 1.0   Release 1.1   BUFx4 leaves
   =============  ============  ============  ============
   Clock          9.08          8.99          7.70
   Sequential     25.24         24.36         24.32
   Combinational  30.95         30.22         30.25
   Block          65.27         63.57         62.27
   =============  ============  ============  ============

It saves 1.3 mW over release 1.1. Only its power check was run, because
the release run had started before its result, so it is not in
release 1.1. It is the first change for the next release, once the full
sign-off of such a run has passed.

2.4 Synthesis buffers removed before placement repair
-----------------------------------------------------

Development run 2 removed the 5,497 buffers left by synthesis before the
repair of the placed design, built BUFx4 clock leaves and ran
``repair_timing -recover_power`` in the global-route stage. The repair put
3,284 buffers back for slew and load and 1,099 for setup. After the tree
the worst setup slack was -118.8 ps (release 1.1's flow: -42.6 ps), and on
the global routes -140.9 ps with a TNS of -24.5 ns, against -38.6 ps. The
power estimated at the clock tree stage (own session, placement
parasitics, sign-off's activity of release 1.0) was 100.97 mW against
101.02 mW for release 1.1's flow, since the flip-flops and the new
repair buffers took over the removed buffers' loads. The run was stopped
in global routing, where the power recovery (section 2.2) reported no
iteration in 9 minutes. Not kept.

2.5 What limits the figure
--------------------------

The 12,234 flip-flops of the stream pipeline are clocked every cycle and
draw 24.3 mW of the 63.6, about two thirds of it in their clock pins. Every
register with an enable is already behind a clock gate, and the design has
no enable that the workload shows idle for long, so gating has nothing to
take without a change of the RTL. The clock tree drives their 15,180
clock pins, and its switching power (5.3 mW) follows their capacitance.
The remaining logic is mostly RVT after the recovery. The three attempts
of sections 2.1, 2.3 and 2.4 and the downsizing of section 2.2 together
reach 62.3 mW at best (development run 3), 4.6% below release 1.0,
against the 10% of the goal.

3 Release 1.1
=============

The sign-off run of release 1.1 (Release 1.1 from a clean checkout,
section 1) measured the power
given in the following table, against release 1.0 by group and kind.

.. table::

   =============  =============  =============  ======
   Block (mW)     Release 1.0    Release 1.1    Change
   =============  =============  =============  ======
   Clock          9.08           8.99           -0.09
   Sequential     25.24          24.36          -0.88
   Combinational  30.95          30.22          -0.73
   Internal       40.71          39.30          -1.41
   Switching      24.34          24.17          -0.17
   Leakage, TT    0.22           0.10           -0.12
   Block          65.27          63.57          -1.70
   Leakage, SS    1.449          0.705          -0.744
   =============  =============  =============  ======

The block's own power is 2.6% below release 1.0, against the 10% of the
goal (58.7 mW), which stands open in the pending list. The leakage at SS,
100 C fell by half, since most cells off the critical paths are RVT. The
register files' estimate (59.28 mW) is unchanged. Setup at SS is +5.0 ps
(release 1.0: +7.5) and hold at FF +12.1 ps (+9.4).
