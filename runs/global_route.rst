.. ============================================================================
.. global_route.rst: first global route with the M7 reserve
.. ============================================================================

======================================
First global route with the M7 reserve
======================================

1 Run
=====

The database of the clock tree run (clock_tree.rst) was routed globally
with ``make global_route`` (flow/global_route.tcl) on M2 to M7, clocks on
M4 to M6. The M7 reserve stands in the database as routing obstructions
from the grid stage on, so M7 took no capacity adjustment of its own. M2
was reduced by 0.45, M3 by 0.25 and M4 to M6 by 0.10, because M2 and M3
carry most pin access. Setup and hold were then repaired on the routed
parasitics, with incremental routes after each legalization. The router
took 45 s and the whole stage 9 minutes.

2 Congestion
============

The router found no overflow on any layer. Its own report:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              540963        263074           48.63%             0 /  0 /  0
   M3              939237        309805           32.98%             0 /  0 /  0
   M4              924101        169220           18.31%             0 /  0 /  0
   M5              798975         32105            4.02%             0 /  0 /  0
   M6              769130         19300            2.51%             0 /  0 /  0
   M7              451417          1070            0.24%             0 /  0 /  0
   Total          4423823        794574           17.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 640442 um

The M7 resource of 451,417 is what the reserve and the grid's via stacks
leave, about 52% of the layer by the router's count. Signals used 0.24%
of it. M5 and M6 have room to spare, so the congestion that the plan
expected around the register files did not appear at this utilization.

3 Timing
========

Timing on global-route parasitics, before and after repair, is given in
the following table with the figures after the tree for comparison.

.. table::

   ======================  ============  ================  ================
   Figure                  After tree    Global route      After repair
   ======================  ============  ================  ================
   Setup WNS (slow)        +0.1 ps       -38.7 ps          -14.4 ps
   Setup TNS (slow)        0             -4,500.6 ps       -35.5 ps
   Setup failing           0             367               9
   Hold WNS (fast)         +9.7 ps       +1.4 ps           +9.9 ps
   Overflow                --            0                 0
   Utilization             55%           55%               55%
   ======================  ============  ================  ================

Repair inserted 539 buffers and 284 hold buffers and changed the
threshold voltage of 273 cells, and it stopped with ``RSZ-0062`` (unable
to repair all setup violations). The nine failing endpoints are in
u_terms (the frame correction ``correction_high`` and ``correction_low``),
the slicer's derotator (``i_sine``, ``q_sine``, ``q_cosine``) and one in
the solver's multiplier. The worst path:

.. code-block:: text

   Startpoint: u_terms.correction_4[1]$_DFF_P_
   Endpoint: u_terms.correction_high[21]$_DFF_P_
     312.4 ^ clkbuf_leaf_96_clk_regs/Y (BUFx8_ASAP7_75t_L)
     389.8 v u_terms.correction_4[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     422.0 v place5920/Y (BUFx10_ASAP7_75t_SL)
     ... 17 cells, MAJx2 carry chain ...
    1199.1 ^ u_terms.correction_high[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1212.3 ^ clkbuf_leaf_122_clk_regs/Y (BUFx8_ASAP7_75t_L)
      21.4 1208.7   clock reconvergence pessimism
     -14.4   slack (VIOLATED)

The data path takes 883 ps from the clock pin. The capture register's leaf
hangs from a different branch at level 3 of the tree and is clocked 41 ps
before the launch register, which CRPR gives back only in part (21 ps).
The miss is therefore the tree's skew between distant branches on a path
that placement repair had left with no margin.

4 Layout
========

The picture shows the globally routed design, drawn by flow/picture.py
from its DEF, with registers coloured by unit as in placed_timing.rst
(u_terms orange, u_slicer green, u_energy_window cyan, u_solver purple,
u_window_sums red, u_final_derotator brown, u_regfile pink), other cells
grey, the register files dark grey and the M7 reserve hatched red.

.. image:: global_route.png
   :width: 760

5 Decision
===========

With no overflow and 14 ps of setup left on nine endpoints, detailed
routing was started. Setup usually improves from global route to the
extracted layout, and the nine paths can be repaired there if it does not.

6 Not checked
=============

The clock pins ``clk`` and ``pclk`` reach 0.2 um outside the die (router
warning GRT-0036), which the pin stage must correct before sign-off. ASAP7
has no antenna rules, so check_antennas found nothing by construction.
Clock slew was not measured.
