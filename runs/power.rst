.. ============================================================================
.. power.rst: power of releases 1.0 to 1.2 and the methods that reduced it
.. ============================================================================

==========================================
Power: releases 1.0 to 1.2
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

4 Methods of release 1.2
========================

4.1 How the methods were judged
-------------------------------

Each method was first run on release 1.1's own databases, in its own
OpenROAD session with 4 threads. The sign-off command's power check cannot
judge a tree or global-route database, because its extraction needs routed
wires (``--only power`` on the tree database of method 4.4 stopped with
"extraction found no routed net"). The methods were therefore compared at
the tree stage by an own estimate: TT libraries, placement parasitics, and
the activity that release 1.1's sign-off run recorded on its final netlist,
set on every pin of the same name. Pins without a recorded activity, such
as new buffers, take the tool's default. The estimate of release 1.1's own
tree database is 64.95 mW for the block, against the 63.57 mW that
sign-off measured on the routed design, so only differences are used.
Every method was then run in full in development run 5 (section 5).

The following table gives the estimate at the tree stage for the methods
taken in turn, each on top of the one before.

.. table::

   ===================================  =======  ==========  =============  ======  =====================
   Tree database (estimate, mW)         Clock    Sequential  Combinational  Block   Setup at SS, repaired
   ===================================  =======  ==========  =============  ======  =====================
   Release 1.1                          9.49     25.29       30.17          64.95   -0.5 ps
   BUFx4 leaves (4.2)                   8.19     25.47       30.27          63.93   -0.0 ps
   and a trunk of BUFx8 at most (4.3)   8.03     25.47       30.28          63.78   -0.5 ps
   and synthesis buffers removed,       8.04     25.92       29.34          63.30   -0.7 ps
   power recovery (4.4, 4.5)
   and chains by clock leaf (4.6)       8.04     25.89       28.55          62.48   -1.7 ps
   ===================================  =======  ==========  =============  ======  =====================

The RTL changes of sections 4.7 and 4.8 change the netlist, so release
1.1's activity does not describe them; they were judged by simulation and
in development run 5.

4.2 BUFx4 clock leaves
----------------------

The change of development run 3 (section 2.3), ``CTS_LEAF_BUFFER`` in the
back-end settings, passed to the tree builder as
``-sink_clustering_buffer``. It builds the same clusters of about 20 clock
pins on BUFx4 in place of BUFx8. The clock group falls by 1.3 mW in the
estimate, as in development run 3's sign-off measurement, and the flip-flops
draw 0.18 mW more, since their clock pins see a slower edge. Kept.

4.3 Clock tree above the leaves
-------------------------------

The register tree of ``clk`` has 12,236 sinks, which the tree builder
clusters into 613 leaves and joins by an H-tree of six levels, down to
regions of 10 to 20 leaves. Release 1.1 built every level from BUFx12f (199
above the leaves). Each leaf now takes about 9 fF (a BUFx4 input and its
wire), so a BUFx8 drives a level's segment within the slew limit. With
BUFx12f left only as the root buffer, the tree took 152 BUFx8 and 362
BUFx12f in place of 487 BUFx12f, and the clock group fell by 0.16 mW more.
The clock gates already stand next to their registers: of the 72 gates,
every one but ``u_terms.u_gate_history`` (336 registers over 95 um, gate
34.6 um from their centre) lies within 10 um of the centre of its
registers, so each gated subtree is whole below its gate. Kept.

4.4 Synthesis buffers
---------------------

Technology mapping runs ABC's delay script, which ends in ``buffer -c``,
``upsize -c`` and ``dnsize -c``. ``buffer`` splits every net whose fanout
exceeds its own limit for its load model, without wires, and the script
picks the fastest buffer of the three flavors, so release 1.1's netlist
came from synthesis with 5,497 buffers, 4,402 of them SLVT BUFx2. Once
placed, most of them lie on paths with ample slack. The placement stage
now removes every synthesis buffer whose path keeps more than 150 ps of
setup slack at SS on placement parasitics (``SYNTH_BUFFER_SLACK``), before
``repair_design``, and leaves the rest. On release 1.1's placement it
removed 3,194; the repair put 1,023 more back for slew and load than in
release 1.1's flow, so 2,164 buffers and 69 um^2 fewer, at the same placed
slack (+0.1 ps). The combinational group fell by 0.55 mW at placement.
Development run 2 (section 2.4) had removed all 5,497 at once and lost
100 ps. Kept.

4.5 Downsizing
--------------

``repair_timing -recover_power 100`` ran to its end in the tree stage,
after the setup and hold repair and on placement parasitics: 6 minutes,
5,547 cells resized, 0.5% less area, setup unchanged at -0.5 ps and hold
at FF from +12.0 to +13.6 ps on release 1.1's tree database. The
combinational group fell by 0.28 mW in the estimate. The crash of section
2.2 was outside any routing session on the final layout, and the stop
inside the global-route session came after 9 minutes with the estimates
-19 ps short. The recovery is now part of the tree stage
(``CTS_RECOVER_POWER``). Kept.

4.6 Scan chains by clock leaf
-----------------------------

In release 1.1 the chains were stitched by location after global
placement, before the tree. Of the 15,160 links between two scan
flip-flops, 5,147 joined two registers on one leaf net and took 156 hold
buffers, while the other 10,013 joined registers on different leaves and
took 7,228, because hold at FF sees the skew between leaves. 7,111 of the
8,089 hold buffers of release 1.1 lay on scan paths, and they switch with
the functional data, since each scan input hangs on its neighbour's
output. The tree stage now takes the core chains apart, removes the
buffers that served only a scan input, and stitches them again leaf by
leaf: leaves in a snake over their centres in bands of 10 um, and each
leaf's registers in a snake of 3 um bands. Chain lengths, the synchronizer
pairs and the chain ends are kept. On release 1.1's placement the hold
repair after the tree inserted 626 buffers where it had inserted 7,892,
the area fell by 391 um^2 and the combinational group by 0.79 mW in the
estimate. Kept.

4.7 Gated divider stages
------------------------

The divider's pipeline of 17 stages (1,731 flip-flops, 2.69 mW in release
1.1) was clocked in every cycle, for three loads in every eight. A valid
bit now follows each division, and each stage is clocked through its own
clock gate only when the stage before it holds a division (specification,
section 5.6). The quotients reach the solver in the same cycles. The change
adds 17 clock gates and 17 flip-flops. The bench, the four-state run, the
coverage and the mutants pass as before (section 4.9).

4.8 Rotating delay banks
------------------------

Three delay lines of the data path shifted every register in every cycle:
the energy window's beat data (12 stages of 64 bits), and the slicer's
energies (12 of 28) and samples (4 of 64). In release 1.1's netlist they
held 1,324 flip-flops, which drew 2.83 mW. Each is now a set of banks
written in turn through their own clock gates, with an output register
that reads the bank overwritten on the same edge (specification, sections
3.2 and 3.4). Per cycle 312 of the 1,360 flip-flops of the three lines are
clocked. The flip-flop count is unchanged; the
change adds 25 clock gates, 25 flip-flops for the bank selects and the
read multiplexers.

Release 1.1's power report also lists the other registers that hold still
in the workload (no switching power at their output): 3,479 flip-flops,
2.28 mW. Apart from the divider, the largest are the final derotator's
valid delay (186 flip-flops, 0.24 mW), which is constant because the
workload is valid in every cycle, and constant bits of the energy window's
products (about 240 flip-flops, 0.31 mW). Neither has fewer loads than
cycles, so no enable describes them, and they are left as they are.

4.9 Function of the RTL changes
-------------------------------

The changed RTL was run with the sign-off command's function checks
(``--only design,bench,coverage,mutants``): every bench run passes at a
latency of 209 cycles and four symbols a cycle, the four-state reset
simulation passes, lines are covered to 99.8% and branches to 98.9%, and
the drawn mutants are caught at 100% and 85% (control), with the same
three survivors as release 1.1 (91, 102 and 109, whose proofs still pass).
No mutant of the change is a survivor in the project's draw. The design
review (Tramore-CPR design review, section 2) found seven mutants of the
change that only add clock pulses, skip loads that no output uses, or start
a ring at another bank. Four of them are proved to change no output by SBY
(``formal/divider_gates.sby``, in ``make mutant-proofs``): ``valid_pipe[1]``
stuck at 1, the second stage's gate enable stuck at 1, the valid pipeline's
reset removed and the solver's ``divide_valid`` reset removed. Each proof
compares the quotient, overflow and tag in the cycle that a division reaches
the last stage, which is the only cycle the solver reads them; compared in
every cycle, the outputs differ. The proof of the solver's reset assumes two
facts read from the solver's RTL and not proved: ``divide_valid`` feeds the
divider alone, and the mutant's register can differ only in the cycle after
a reset edge. The other three (the reset term removed from either bank
enable, and the sample ring reset to its third bank) were not proved in
release 1.2 and were listed as survivors that no test can catch. Release
1.3's work proves them, and the reset term removed from the third bank
enable, by SBY (``formal/delay_banks.sby``, ``make bank-proofs``).

5 Development run 5
===================

Every method of section 4 was run in full in development run 5 (Development
run 5, on a die one row taller than the frozen one, since corrected). The
sign-off command's power check measured the routed database before the
ECO at 59.52 mW and the final layout at 57.85 mW, as given by group in the
following table against releases 1.0 and 1.1.

.. table::

   =============  ============  ============  =============  ======
   Block (mW)     Release 1.0   Release 1.1   Development 5  Change
                                                             on 1.1
   =============  ============  ============  =============  ======
   Clock          9.08          8.99          7.30           -1.69
   Sequential     25.24         24.36         21.76          -2.60
   Combinational  30.95         30.22         28.79          -1.43
   Internal       40.71         39.30         34.92          -4.38
   Switching      24.34         24.17         22.81          -1.36
   Leakage, TT    0.22          0.10          0.12           +0.02
   Block          65.27         63.57         57.85          -5.72
   Leakage, SS    1.449         0.705         0.773          +0.068
   =============  ============  ============  =============  ======

The block's own power is 11.4% below release 1.0, within the goal of 58.7
mW. The split by role shows where each method took its share: the
flip-flops draw 21.76 mW (24.36), the gated divider and the rotating banks
with them; the units' registers fell most in the solver (3.68 mW against
5.07) and the energy window (2.67 against 3.89). Hold buffers fell from
8,089 cells and 1.25 mW to 3,388 and 0.43 mW, and the other buffers from
5,948 cells and 5.64 mW to 2,179 and 3.18 mW, while repair buffers rose
from 1,236 cells and 0.90 mW to 3,290 and 2.41 mW, since the global
route's repair buffered the nets that the removed buffers had left long.
The leakage at SS rises by 0.068 mW over release 1.1 for the same reason
(7,373 SLVT cells against 6,534).

Setup at SS is +3.9 ps and hold at FF +11.6 ps after one ECO round, and
the worst shift path has +2,222.2 ps. The hold margin of 10 ps was met,
but setup ended 1.1 ps short of the ECO's own margin of 5 ps, because the
rounds stopped on setup at or above zero. From commit c2cd5a0 the rounds go
on until the routed wires meet both margins. The separate contribution of each
method in the full flow was not measured, because each full run takes
three hours; section 4 gives each one's estimate at the tree stage.

6 Release 1.2
=============

Development run 6 (Development run 6) ran release 1.2's flow on the frozen
outline, and the release run (Release 1.2 from a clean checkout) repeated
it from a clean clone of commit 4dfda44. The sign-off command's power
check gave the following figures, by group, against releases 1.0 and 1.1.

.. table::

   =============  ============  ============  ============  ======
   Block (mW)     Release 1.0   Release 1.1   Release 1.2   Change
                                                            on 1.1
   =============  ============  ============  ============  ======
   Clock          9.08          8.99          7.34          -1.65
   Sequential     25.24         24.36         21.74         -2.62
   Combinational  30.95         30.22         28.78         -1.44
   Internal       40.71         39.30         34.90         -4.40
   Switching      24.34         24.17         22.85         -1.32
   Leakage, TT    0.22          0.10          0.12          +0.02
   Block          65.27         63.57         57.87         -5.70
   Leakage, SS    1.449         0.705         0.774         +0.069
   =============  ============  ============  ============  ======

The block's own power is 11.3% below release 1.0 and within the goal of
58.7 mW, 0.83 mW to spare. The figures lie within 0.05 mW of development
run 5's on the taller die. The routed database before the ECO measured
59.54 mW, and the ECO's Vt recovery (24,717 cells one flavor up) and its
three repair rounds took it to 57.87 mW. By role, the flip-flops draw
21.74 mW, hold buffers 0.41 mW (3,398 cells), repair buffers 2.37 mW
(3,310) and the other buffers 3.20 mW (2,184); by unit, the solver's
registers draw 3.68 mW and the energy window's 2.66 mW (5.07 and 3.89 in
release 1.1). The leakage at SS is 0.069 mW above release 1.1's, for the
cause given in section 5 (7,378 SLVT cells against 6,534).

The figure of each method of section 4 in the full flow was not measured
on its own, because each full run takes over three hours; the methods'
estimates at the tree stage are those of section 4.1, and the RTL changes
were measured by unit as above.
