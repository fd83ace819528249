.. ============================================================================
.. placed_timing.rst: first placement of the full netlist
.. ============================================================================

=====================================
First placement of the full netlist
=====================================

1 Run
=====

The sources as they stood after commit 39d78e9 (derotator pipelines
deepened for 941 ps), with later edits to tcpr_regfile and WINDOW_TAPS set
to 5 in tcpr_pkg, were synthesized at the slow corner and taken through
every stage to detailed placement with ``make place``. Synthesis gave
104,890 cells and 15,176 flip-flops. The
floorplan stage derived the outline as follows:

.. code-block:: text

   Floorplan derivation
     standard cells          105296         13988.6 um2
     scan replacement         15176          1106.3 um2
     taps (estimate)           3647           106.3 um2
     macros                                  1685.4 um2
     placed at start                        16886.7 um2
     target utilization                        53.0 %
     core                   226.368 x  140.670 um (521 rows)
     die                    228.528 x  142.830 um, ratio 1.600
     utilization after rounding               53.03 %

Global placement took 15 minutes and detailed placement with repair 2
minutes, with 6 threads. Timing below is with ideal clocks, parasitics
estimated from placement, 5% derates (10% on the register files), the
specification's uncertainty and every flip-flop already a scan flip-flop.

2 Result
========

The placed timing is given in the following table.

.. table::

   ===============================  ===========  ===========
   Figure                           Slow (SS)    Fast (FF)
   ===============================  ===========  ===========
   Setup WNS                        +1.8 ps      +229.3 ps
   Setup TNS                        0            0
   Hold WNS                         +22.3 ps     +10.0 ps
   Hold buffers                     285
   Repair buffers                   27
   Cells after legalisation         104,436
   Area with taps and macros        16,998 um2
   Utilization                      53.4%
   SLVT share                       10.2%
   ===============================  ===========  ===========

Before repair, only 5 endpoints failed setup. Timing-driven global
placement had already run repair_design and carried the netlist most of
the way. The hold buffers sit mostly on the register files' write data
(hold margin 10 ps, u_err_ram1.u_mem/wdata_in[52] the last to close).

3 Limiting paths
================

Of the 200 worst setup endpoints at the slow corner, those within 25 ps of
failing are given by unit in the following table.

.. table::

   ===================  =========  ===========  ==========================================
   Unit                 Endpoints  Worst slack  Registers
   ===================  =========  ===========  ==========================================
   u_terms              33         +1.8 ps      lane products se_term, scc_term, sce_term,
                                                and the frame correction correction_s3
   u_slicer             19         +6.6 ps      derotator q_cosine, q_sine, phase_step
   u_window_sums        5          +8.1 ps      total_s4, total_s3 (running sum add)
   u_final_derotator    11         +11.1 ps     derotator q_sine, i_cosine
   u_solver             36         +11.4 ps     divider remainder[0]
   ===================  =========  ===========  ==========================================

The worst path runs from u_terms.arrive_weight_2[17] through the product
s * e and its carry chain (MAJ cells) into
u_terms.g_lane[2].u_arrive.se_term[12], 869 ps of an 871 ps budget after
uncertainty and setup time. The launching flip-flop drives 8 loads with a
168 ps slew, so its output arrives 128 ps after the clock, and duplicating
that register is the cheapest RTL fix. The running-sum adds of u_window_sums, which the requirements name
as the critical loop, have 8 ps of margin.

The same sources with WINDOW_TAPS = 9, as committed, were placed the same
way in a build folder of their own (107,405 cells, 15,730 flip-flops,
229.4 x 142.6 um core). The window length changes little, as the
following table shows.

.. table::

   ===================  ===============  ===============
   Figure (slow)        WINDOW_TAPS = 5  WINDOW_TAPS = 9
   ===================  ===============  ===============
   Setup WNS            +1.8 ps          +0.4 ps
   Setup TNS            0                0
   Hold WNS (fast)      +10.0 ps         +10.1 ps
   Endpoints in 25 ps   104              200
   Worst endpoint       u_terms          u_solver
   Hold buffers         285              296
   SLVT share           10.2%            9.5%
   ===================  ===============  ===============

With 9 taps, u_solver (the shared multiplier's diagonal[95] and the
divider) comes first, followed by u_terms, u_slicer and u_final_derotator,
and all 200 listed endpoints lie within 25 ps. Both runs were repaired to
zero setup margin, so each WNS only shows where repair stopped.

4 Placement
===========

The picture is of the run with 5 taps. It shows registers coloured by unit: u_terms orange, u_slicer
green, u_energy_window cyan, u_solver purple, u_window_sums red,
u_final_derotator brown, u_regfile pink, other cells grey, the register
files dark grey and the M7 reserve hatched red.

.. image:: placed_timing.png
   :width: 760

The placer did not keep the plan's west-to-east order of units. u_terms
sits in the north-west, the slicer beside the register files, the solver
across the middle and south, and the energy window is split between the
west edge and the south-west corner. The final derotator keeps to the
east third. Nothing in the flow fences the units, so their order follows
from connectivity alone.

5 Not checked
=============

No clock tree has been built, so skew, latency and the port budgets
against the mean clock arrival are not reflected, and the margins above
will shrink by the tree's skew and its effect on hold. Parasitics are
estimates, no global route has been run (no overflow figure), and no DRC.
Figures that involve the register files rest on their typical-only
Liberty and are estimates.
