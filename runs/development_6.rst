.. ============================================================================
.. development_6.rst: development run 6, the release 1.2 flow on the frozen die
.. ============================================================================

==========================================
Development run 6
==========================================

1 Run
=====

Development run 6 built release 1.2's RTL and flow on the frozen outline
(``CORE_ROWS = 521``) in a clone of its own, with an empty build folder
and 6 threads. It was started twice, and the second start kept the
stages before the one whose script changed.

.. table::

   =====  ==========================  ============================================
   Start  Flow                        Outcome
   =====  ==========================  ============================================
   1      commit 220f803; c2cd5a0     Stages to detailed route built; the ECO
          taken in before the ECO     stopped in its first round's detailed route
                                      with DRT-1231
   2      the ECO script of commit    ECO, finish, ``make signoff --record``,
          4dfda44                     ``make views``, ``signoff run --release``
                                      and ``signoff lock``
   =====  ==========================  ============================================

The flow of the second start is that of commit 4dfda44, the release
commit of release 1.2: the commits in between change only the README and
the run records. The ECO's first start stopped with DRT-1231 (no access
point) on the ``SE`` pins of ``u_slicer.energy_bank[171]`` and
``u_slicer.energy_delayed[3]``, whose nets had kept their wires: the
round's 979 rerouted nets, the neighbours of its changed cells among them,
did not include them. Commit 4dfda44 runs each round's route under
``tee`` into a log of its own, reads the pins that DRT-1231 names from it,
removes the wires of every net on those cells and routes again, at most
three times. In this run the second attempt removed the wires of 10 nets
(two clock nets, two scan-enable nets and six data or scan-link nets) and routed
with 0 violations.

Stage times are given in the following table.

.. table::

   ==========================================  ========
   Step                                        Minutes
   ==========================================  ========
   Synthesis                                   4
   Floorplan to spare cells                    1
   Global placement                            25
   Detailed placement                          2
   Clock tree, scan chains by leaf, recovery   10
   Global route                                15
   Detailed route                              27
   ECO, Vt recovery and three rounds, one      67
   route retried
   Finish and GDS                              3
   Sign-off command                            18
   Project reports and checks, views, bad      31
   inputs
   ==========================================  ========

2 Verdict
=========

``make signoff`` ended in SIGNOFF PASS, and every project check passed
and failed on its faulty input:

.. code-block:: text

   PASS  power        4 of 4 items passed, 799 s
   PASS  slack        39 of 39 items passed, 405 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tramore_cpr: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   layout checks: all passed                (SLVT 6.6% of cells; frozen die, core, 521 rows)
   m7_report: pass
   unit_report: pass, 19 units placed
   spare_check: pass                        (132 groups, 1716 cells)
   SCAN FLUSH PASS
   FOURSTATE PASS
   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: build/views/tramore_cpr_func.sdc passed     (and shift)
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed (and TT, FF)
   bad-inputs: every project check failed on its faulty input

CI's constraint and floorplan checks (``make ci-flow``) passed on the
run's globally placed database: the flow, ``func`` and ``shift`` SDCs with
every endpoint constrained, and the scan chains (15 of 979 or 980 on
``clk``, 601 on ``pclk``, 15,290 of 15,290 scan flip-flops on a chain).

With the run's own figures in ``runs/signoff.csv``, ``signoff run
signoff/tramore_cpr.toml --release`` gave SIGNOFF PASS with nothing
pending, and ``signoff lock`` passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tramore_cpr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   LOCK PASS

Every project check that the release run will run has therefore passed
on a run of the release flow before the release run, which was started
from a clean clone of commit 4dfda44 once the views check had passed here
(the bad inputs, ``make views`` and the release bars of this run ended 8
to 24 minutes after it started).

3 ECO rounds
============

The Vt recovery moved 24,717 cells one flavor up. Each round's repair
ended at +5.0 ps setup at SS on its estimates; the routed and extracted
wires then gave the following figures.

.. table::

   =========  ==============  ==============  ===============
   Extracted  Setup, SS       Hold, FF        Nets routed
                                              again before it
   =========  ==============  ==============  ===============
   1          -18.4 ps        +1.1 ps         (routed stage)
   2          +3.1 ps         +12.3 ps        979, and 10 on
                                              the retry
   3          +3.7 ps         +11.9 ps        329
   4          +5.0 ps         +13.1 ps        328
   =========  ==============  ==============  ===============

The stage met both of its margins (5 ps setup, 10 ps hold) in its third
and last round, with setup at +5.04 ps. Twice a round's routing took
1.3 to 1.9 ps from the setup that its repair had estimated, on the path
to ``u_slicer.g_lane[2].u_derotator.q_cosine[15]`` (+3.7 ps after the
second round, the only endpoint below 5 ps). A flow change that makes the
rounds more robust, such as a repair target above the margin, was not
made, because it would have restarted the run.

4 Figures
=========

The main figures against releases 1.1 and 1.0 and development run 5 are
given in the following table.

.. table::

   ===============================  ============  ============  =============  =============
   Figure                           Release 1.0   Release 1.1   Development 5  Development 6
   ===============================  ============  ============  =============  =============
   Setup slack, func, SS            +7.5 ps       +5.0 ps       +3.9 ps        +5.0 ps
   Setup slack, shift, SS           +2,703.9 ps   +2,785.9 ps   +2,222.2 ps    +2,367.4 ps
   Hold slack, FF                   +9.4 ps       +12.1 ps      +11.6 ps       +13.1 ps
   Clock-pin slew, TT (limit 60)    31.2 ps       30.3 ps       46.5 ps        48.9 ps
   Core port registers from the     19.1 ps       10.4 ps       16.3 ps        33.3 ps
   mean, func, SS (limit 47.1)
   Core port registers from the     41.5 ps       42.9 ps       30.5 ps        38.7 ps
   mean, shift, SS (limit 500)
   Static IR drop                   1.53%         1.53%         1.36%          1.36%
   Block power, less the register   65.27 mW      63.57 mW      57.85 mW       57.87 mW
   files' estimate (goal 58.7)
   Clock                            9.08 mW       8.99 mW       7.30 mW        7.34 mW
   Sequential                       25.24 mW      24.36 mW      21.76 mW       21.74 mW
   Combinational                    30.95 mW      30.22 mW      28.79 mW       28.78 mW
   Leakage at SS, 100 C, block      1.449 mW      0.705 mW      0.773 mW       0.774 mW
   SLVT share of cells              13.9%         5.5%          6.6%           6.6%
   Hold buffers                     8,008         8,089         3,388          3,398
   Die                              32,640.7      32,640.7      32,764.1       32,640.7
                                    um^2          um^2          um^2           um^2
   Cells, placed                    116,045       117,855       111,742        111,786
   Cell area                        16,185 um^2   16,354 um^2   16,137 um^2    16,145 um^2
   Wire length                      484,431 um    487,048 um    461,562 um     463,559 um
   DRC, judged markers              0             0             0              0
   ===============================  ============  ============  =============  =============

On the frozen outline the block draws 57.87 mW, 11.3% below release 1.0
and within the goal of 58.7 mW; the routed database before the ECO
measured 59.54 mW with the sign-off command's power check (``--only
power``). In ``func`` the core port registers lie within 33.3 ps of the
mean clock arrival, inside the limit of 47.1 ps but further than in
release 1.1 (10.4 ps) or development run 5 (16.3 ps on the taller die's
placement), and the clock-pin slew is 48.9 ps against a limit of 60,
from the BUFx4 leaves.

.. image:: development_6.png
