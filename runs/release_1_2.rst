.. ============================================================================
.. release_1_2.rst: release 1.2 from a clean checkout
.. ============================================================================

==========================================
Release 1.2 from a clean checkout
==========================================

1 Run
=====

Release 1.2 is commit 4dfda44. In a fresh clone of it, with an empty
build folder and 6 threads, ``make signoff`` built every stage from
synthesis, ran ``signoff run signoff/tramore_cpr.toml -j 8 --record`` and
the project's reports and checks, ``make views`` found the views already
written by the views check, ``signoff run signoff/tramore_cpr.toml
--release --out build/signoff/release`` judged the release, and ``signoff
lock`` compared the project with the lock. The run was started once
development run 6 (Development run 6) had passed its views check with
the same flow, and it shared the machine with that run's last checks and
with one CI run. The run times are given in the following table.

.. table::

   ==========================================  ========
   Step                                        Minutes
   ==========================================  ========
   Synthesis                                   4
   Floorplan to spare cells                    2
   Global placement                            28
   Detailed placement                          3
   Clock tree, scan chains by leaf, recovery   12
   Global route                                19
   Detailed route                              30
   ECO, Vt recovery and three rounds, one      69
   route retried
   Finish and GDS                              2
   Sign-off command                            22
   Project reports and checks, views, bad      31
   inputs
   ``signoff run --release``                   15
   ==========================================  ========

Synthesis to GDS took 168 minutes, 19 more than release 1.1's, of which
the ECO stage's third round and its retried route are most; a CI run at
low priority shared the machine from global placement to global route.
The databases up to detailed placement are byte for byte those of
development run 6, and its final DEF and netlist are equal to this run's,
as are all of the sign-off command's figures but the RTL simulation's
run time, so the flow repeats exactly at 6 threads.

2 Verdict
=========

``make signoff`` ended in SIGNOFF PASS, with every goal met:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 407 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  goals        5 of 5 items passed, 0 s
     pass bench_max_latency_cycles 209 (at most 300)
     pass die_area_um2/max 32641 (at most 32650)
     pass block_power_mw 57.867 (at most 58.7)
   SIGNOFF PASS tramore_cpr: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every project check passed, and each failed on its faulty input:

.. code-block:: text

   layout checks: all passed                (SLVT 6.6% of cells; frozen die, core, 521 rows)
   m7_report: pass                          (busiest region 30.6%, reserve empty)
   unit_report: pass, 19 units placed
   spare_check: pass                        (132 groups, 1716 cells)
   SCAN FLUSH PASS                          (15 chains of 979 or 980, 601 on pclk)
   FOURSTATE PASS
   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: build/views/tramore_cpr_func.sdc passed     (and shift)
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed (and TT, FF)
   bad-inputs: every project check failed on its faulty input

With the run's figures recorded in ``runs/signoff.csv``, the release bars
gave SIGNOFF PASS with nothing pending, and the lock passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tramore_cpr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   LOCK PASS

Release 1.2 is therefore signed off, the first release since 1.0 to be.

3 Against releases 1.1 and 1.0
==============================

The main figures of the three release runs are given in the following
table.

.. table::

   ===============================  ==============  ==============  ==============
   Figure                           Release 1.0     Release 1.1     Release 1.2
   ===============================  ==============  ==============  ==============
   Setup slack, func, SS            +7.5 ps         +5.0 ps         +5.0 ps
   Setup slack, shift, SS           +2,703.9 ps     +2,785.9 ps     +2,367.4 ps
   Hold slack, FF                   +9.4 ps         +12.1 ps        +13.1 ps
   Core port registers from the     19.1 ps         10.4 ps         33.3 ps
   mean, func, SS (limit 47.1)
   Core port registers from the     41.5 ps         42.9 ps         38.7 ps
   mean, shift, SS (limit 500)
   Clock-pin slew, TT (limit 60)    31.2 ps         30.3 ps         48.9 ps
   Static IR drop                   1.53%           1.53%           1.36%
   Power, workload, TT              124.55 mW       122.85 mW       117.14 mW
   Block power, less the register   65.27 mW        63.57 mW        57.87 mW
   files' estimate (goal 58.7)
   Clock                            9.08 mW         8.99 mW         7.34 mW
   Sequential                       25.24 mW        24.36 mW        21.74 mW
   Combinational                    30.95 mW        30.22 mW        28.78 mW
   Leakage at SS, 100 C, block      1.449 mW        0.705 mW        0.774 mW
   SLVT share of cells              13.9%           5.5%            6.6%
   Die                              32,640.7 um^2   32,640.7 um^2   32,640.7 um^2
   Cells, placed                    116,045         117,855         111,786
   Cell area                        16,185 um^2     16,354 um^2     16,145 um^2
   Wire length                      484,431 um      487,048 um      463,559 um
   DRC, judged markers              0               0               0
   ===============================  ==============  ==============  ==============

The block's own power is 11.3% below release 1.0 and 0.83 mW inside the
goal. Power: releases 1.0 to 1.2 gives it by group, role and unit, and
each method's figure (sections 4 to 6). The ECO stage moved 24,717 cells
to a higher threshold voltage and needed all three of its rounds: the
routed wires gave setup at SS of +3.1 and +3.7 ps after the first two,
each time 1.3 to 1.9 ps below the repair's estimate, and +5.04 ps after
the third, with hold at FF at +13.1 ps. The first round's route stopped
once with DRT-1231 on the ``SE`` pins of two scan flip-flops and routed
clean on the second attempt, with the wires of 10 more nets removed.

The port registers of ``func`` lie further from the mean clock arrival
than in release 1.1, and the clock-pin slew is higher, both from the BUFx4
leaves, and both stay within their limits.

4 Hand-off views
================

``make views`` wrote the views listed in the README, with an early and a
late Liberty view for each corner, each corner in a session of its own.
The views check passed in full:

.. code-block:: text

   check_lef: build/views/tramore_cpr.lef passed
     pass  0 of the 34731 M8 shapes of the database outside the LEF's pins and obstructions
     pass  0 of the 11582 M9 shapes of the database outside the LEF's pins and obstructions
   check_sdc: build/views/tramore_cpr_func.sdc passed
   check_sdc: build/views/tramore_cpr_shift.sdc passed
     pass  SS late  recovery           2 arcs, largest difference   0.00 ps at rst_n/rise
     pass  SS early clock_to_output  272 arcs, largest difference   0.00 ps at out_gain[3]/fall
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed   (and TT, FF)

``make views-figures`` gives the following figures of the Liberty views,
with the clock-to-output at 3 fF. The integration notes (section 13.2)
give them by port.

.. code-block:: text

   Corner  Late (ps)         Early (ps)        Late - early    rst_n rec, rem    presetn rec, rem
   SS       349.0 to  679.8   295.6 to  592.5   52.5 to 140.7  -240.6,  310.5  -185.2,  229.7
   TT       245.4 to  489.3   209.4 to  426.8   35.4 to  97.2  -184.9,  236.9  -139.9,  175.0
   FF       186.5 to  379.7   160.2 to  330.4   26.0 to  70.9  -151.3,  191.1  -114.8,  142.9

The largest late clock-to-output at SS, 679.8 ps on ``scan_out[13]``,
lies 111.7 ps above release 1.0's largest, since the chains now end where
the stitching by clock leaf leaves them.

.. image:: release_1_2.png
