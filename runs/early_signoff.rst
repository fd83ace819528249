.. ============================================================================
.. early_signoff.rst: signoff's early checks on the placed database
.. ============================================================================

===========================================
Signoff's early checks on the placed design
===========================================

1 Run
=====

Signoff's early checks were run on the database of the first full
placement (104,436 cells, scan chains stitched, see the placed timing
record) with both modes' SDC:

.. code-block:: text

   signoff run signoff/tramore_cpr.toml --early build/flow/9_place.odb --out build/signoff/early

``make early`` runs the same command. It took 96 s.

2 Result
========

Every check that the early run makes passed. Its own lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 14 s
           note: only taps were judged, by the rows and by the 104436 of 104436 cells that lie on one
   PASS  constrained  19 of 19 items passed, 94 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  sdc          21 of 21 items passed, 94 s
   figures: timed_endpoints=62069 exceptions=18 excepted_endpoints=1368 max_delays_ns=15.941
   SIGNOFF PARTIAL tramore_cpr (not signed off): 5 passed

The items are summarized in the following table.

.. table::

   ============  =====  ==========================================================
   Check         Items  Covers
   ============  =====  ==========================================================
   lock          2      locked limits copied and included
   placement     2      every row tapped, every cell within reach of a tap
   sdc           21     periods, uncertainty, derates, port delays, drivers and
                        loads in func and shift, targets of clk and pclk, no
                        constraint that matches nothing
   constrained   19     endpoints, clocks, loops and crossings in both modes,
                        port hold, held inputs, registers
   exceptions    3      a reason on every exception, each matches paths, no
                        blanket
   ============  =====  ==========================================================

The note on rst_n and presetn says that their paths are bounded only by
set_max_delay, so the port budget of half a period is not judged on them.
That follows from the reset bounds in crossings.sdc and is intended.

3 Not checked
=============

The early run uses ideal clocks and no parasitics, so reference pins,
slack, latencies and what each port delay counts from are judged only by a
whole run after the tree. crossings, macros and grid were not run here.
