.. ============================================================================
.. README.rst: Tramore-CPR implementation runs
.. ============================================================================

====================
Implementation runs
====================

1 Runs
======

Each run of the flow that decided something is listed in the following
table, oldest first. Setup is at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner (FF), with ideal clocks before the tree. Overflow
is the global router's.

.. table::

   ================  ==============  ========  ========  ========  ========  =====  ===========  ====================
   Run               Stage reached   WNS       TNS       Hold WNS  Overflow  DRC    Area (um2)   Record
   ================  ==============  ========  ========  ========  ========  =====  ===========  ====================
   placeholder grid  grid, failed    --        --        --        --        --     --           grid_rails.rst
   placeholder grid  grid            --        --        --        --        --     --           grid_rails.rst
   taps sweep        synthesis       --        --        --        --        --     13,950 and   window_taps.rst
                                                                                    up
   early netlist     global place    -1,562    -9,076    -9.8      --        --     16,272       placed_supplies.rst
   full, 9 taps      global place    --        --        --        --        --     16,672       flow_constraints.rst
   full, 5 taps      detail place    +1.8      0         +10.0     --        --     15,313       placed_timing.rst
   full, 9 taps      detail place    +0.4      0         +10.1     --        --     15,773       placed_timing.rst
   full, 5 taps      tree, stopped   --        --        --        --        --     --           clock_tree.rst
   full, 5 taps      clock tree      +0.1      0         +9.7      --        --     15,890       clock_tree.rst
   full, 5 taps      global route    -14.4     -35.5     +9.9      0         --     15,964       global_route.rst
   full, 5 taps      route, killed   --        --        --        0         71     --           detail_route.rst
   first route       sign-off, FAIL  +16.8     0         -6.1      0         6      15,834       first_route.rst
   clean checkout    sign-off, FAIL  +7.5      0         +3.3      0         0      16,179       full_signoff.rst
   ECO on that       sign-off, PASS  +7.5      0         +3.3      0         0      16,181       full_signoff.rst
   closure           sign-off, PASS  +7.5      0         +9.4      0         0      16,185       closure.rst
   release 1.0       sign-off, PASS  +7.5      0         +9.4      0         0      16,185       release.rst
   development 2     global route    -19.0     -41.9     +15.0     0         --     --           power.rst
   development 3     power check     +2.6      0         +10.7     0         --     --           power.rst
   release 1.1       sign-off, OPEN  +5.0      0         +12.1     0         0      16,354       release_1_1.rst
   development 5     sign-off, FAIL  +3.9      0         +11.6     0         0      16,137       development_5.rst
   development 6     sign-off, PASS  +5.0      0         +13.1     0         0      16,145       development_6.rst
   release 1.2       sign-off, PASS  +5.0      0         +13.1     0         0      16,145       release_1_2.rst
   development 7     sign-off, FAIL  +5.0      0         +13.1     --        4      16,145       development_7.rst
   development 8     sign-off, PASS  +5.0      0         +13.1     --        0      16,145       development_8.rst
   ================  ==============  ========  ========  ========  ========  =====  ===========  ====================

WNS and TNS are in ps, and a dash marks a figure that the run did not
reach. From the first route on, the figures are sign-off's: setup at SS,
hold the worst of every corner, DRC the judged markers, and area the cell
area. The early netlist's
figures are before detailed placement and repair, with the reset bound that
was later corrected (flow_constraints.rst). The early signoff checks of the
last run are in early_signoff.rst. Area
is the placer's cell area for global placement, and cells and taps
without the macros after detailed placement. The two development runs of
release 1.1's power work give the flow's own figures, since sign-off ran
only its power check on the third and nothing on the second. Development
run 5 failed only the die-area goal, on a die one row taller than the
frozen outline; development run 6 ran the release 1.2 flow on the frozen
outline and passed, the release bars included, and the release run of
release 1.2 repeated it exactly from a clean clone. From development run 7
on, the rows are release 1.3's metal-only change on release 1.2's layout,
which has no global route of its own; the DRC column of development run 7
gives the routing check's four markers. Development run 8 passed with
every project check and the release bars, after the views' verdict fix.

The floorplan check was shown failing once on a copy of a placed database
with one macro turned and one reserve stripe removed:

.. code-block:: text

   FAIL  pair sym orientations R0 R0 (pins west, then east)
   FAIL  pair sym back to back
   FAIL  channel 8.36 um in front of u_sym_ram1.u_mem
   FAIL  129 rows within the macro keep-out of 1.08 um
   FAIL  M7 reserve 1150 of 3551 tracks (32.4%, least 33.3%), 23 full-height stripes
   check_floorplan: 5 checks failed

Figures that rest on the register file's typical-only Liberty are estimates.

2 Model runs
============

Runs of the reference model alone that give a figure of the documents are
listed in the following table.

=====================================  ===================================  ================
Run                                    Figure                               Record
=====================================  ===================================  ================
Drift range, two seeds, six rates      Drift that the tracker follows,      drift_range.rst
                                       specification section 5.5
=====================================  ===================================  ================
