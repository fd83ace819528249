.. ============================================================================
.. release_1_1.rst: release 1.1 from a clean checkout
.. ============================================================================

==========================================
Release 1.1 from a clean checkout
==========================================

1 Run
=====

Release 1.1 is commit 975152f. In a fresh clone of it, with an empty
build folder and 6 threads, ``make signoff`` built every stage from
synthesis, ran ``signoff run signoff/tramore_cpr.toml -j 8 --record`` and
the project's reports and checks, ``make views`` found the views already
written by the views check, ``signoff run signoff/tramore_cpr.toml
--release --out build/signoff/release`` judged the release, and ``signoff
lock`` compared the project with the lock. The run times are given in the
following table.

.. table::

   ==========================================  ========
   Step                                        Minutes
   ==========================================  ========
   Synthesis                                   6
   Floorplan to spare cells                    2
   Global placement                            33
   Detailed placement                          3
   Clock tree                                  7
   Global route                                18
   Detailed route                              33
   ECO, Vt recovery and two rounds             44
   Finish and GDS                              3
   Sign-off command                            20
   Project reports and checks, views, bad      31
   inputs
   ``signoff run --release``                   15
   ==========================================  ========

Synthesis to GDS took 149 minutes, 23 more than release 1.0's, of which
the ECO stage's Vt recovery and its third extraction are most. The
databases up to global placement are byte for byte those of the
development run of the same flow, and its final DEF is equal to this
run's, so the flow repeats exactly at 6 threads with the spare cells in
place.

2 Verdict
=========

``make signoff`` ended in SIGNOFF OPEN, with the block power goal open
and every other check passed:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail block_power_mw: 63.569 (at most 58.7) [open: ...]
   SIGNOFF OPEN tramore_cpr (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars allow nothing open, so the release run failed on the same
goal, with the record of runs/signoff.csv passing, and the lock passed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tramore_cpr (not signed off): 28 passed; failed: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults
   LOCK PASS

Of the project checks, every one passed and failed on its faulty input,
with one miss. The views check failed on both stand-alone SDC views,
because its clock test counted the 132 spare flip-flops, whose clocks are
tied off, as unclocked registers:

.. code-block:: text

   layout checks: all passed                (SLVT 5.5% of cells)
   m7_report: pass                          (busiest region 28.2%, reserve empty)
   unit_report: pass, 19 units placed
   spare_check: pass                        (132 groups, 1716 cells)
   SCAN FLUSH PASS
   FOURSTATE PASS
   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: 1 checks failed on build/views/tramore_cpr_func.sdc
   check_sdc: 1 checks failed on build/views/tramore_cpr_shift.sdc
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed   (and TT, FF)
   bad-inputs: every project check failed on its faulty input

The same test failed in CI's constraint check on the placed database.
Commit e41d8ba lets both checks pass a spare flip-flop only when its clock
pin is on its own group's tie net, and adds a faulty SDC with the APB
clock disabled, on which the check fails. The views check of commit
e41d8ba, run in the same clone on this run's views, passed (section 4).
Release 1.1 is therefore not signed off: the power goal is open, and the
views check passed only with the check of the following commit.

3 Against release 1.0
=====================

The main figures of the two sign-off runs are given in the following
table.

.. table::

   ===============================  ==============  ==============
   Figure                           Release 1.0     Release 1.1
   ===============================  ==============  ==============
   Setup slack, func, SS            +7.5 ps         +5.0 ps
   Setup slack, shift, SS           +2,703.9 ps     +2,785.9 ps
   Hold slack, FF                   +9.4 ps         +12.1 ps
   Core port registers from the     19.1 ps         10.4 ps
   mean, func, SS (limit 47.1)
   Core port registers from the     41.5 ps         42.9 ps
   mean, shift, SS (limit 500)
   Clock-pin slew, TT               31.2 ps         30.3 ps
   Static IR drop                   1.53%           1.53%
   Power, workload, TT              124.55 mW       122.85 mW
   Block power, less the register   65.27 mW        63.57 mW
   files' estimate (goal 58.7)
   Leakage at SS, 100 C, block      1.449 mW        0.705 mW
   SLVT share of cells              13.9%           5.5%
   Die                              32,640.7 um^2   32,640.7 um^2
   Cells, placed                    116,045         117,855
   Cell area                        16,185 um^2     16,354 um^2
   Wire length                      484,431 um      487,048 um
   DRC, judged markers              0               0
   ===============================  ==============  ==============

The ECO stage moved 31,811 cells to a higher threshold voltage. Its first
round's routing left hold at FF at +1.1 ps and setup at SS at -1.9 ps on
the extracted wires, against +10.0 and +5.0 ps estimated, and the second
round ended at +12.1 and +5.0 ps, where the stage stopped. The block power
by group and the attempts at the goal are given in Power: release 1.0 and
recovery.

4 Hand-off views
================

``make views`` wrote the views listed in the README, with an early and a
late Liberty view for each corner. The views check of the release commit
passed the LEF, with no M8 or M9 shape of the database outside its pins
and obstructions, and both Liberty views at every corner. The views check
of commit e41d8ba, run afterwards in the same clone on the same views,
passed in full:

.. code-block:: text

   check_lef: build/views/tramore_cpr.lef passed
     pass  0 of the 34731 M8 shapes of the database outside the LEF's pins and obstructions
     pass  0 of the 11582 M9 shapes of the database outside the LEF's pins and obstructions
   check_sdc: build/views/tramore_cpr_func.sdc passed
   check_sdc: build/views/tramore_cpr_shift.sdc passed
     pass  SS late  recovery           2 arcs, largest difference  -0.00 ps at rst_n/rise
     pass  SS early clock_to_output  272 arcs, largest difference  -0.00 ps at out_data[43]/fall
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed   (and TT, FF)

At SS the late clock-to-output of the outputs lies 52.9 to 94.8 ps above
the early one, which a chip's hold check at the block's outputs now reads
from the early view.
