.. ============================================================================
.. flow_constraints.rst: scan enable, reset bounds and shift-mode endpoints
.. ============================================================================

==================================================
Scan enable, reset bounds and shift-mode endpoints
==================================================

1 Runs
======

Global placement was run on a netlist of 106,693 cells, synthesized from
an early state of the sources, and its timing was read with the flow's SDC
and estimated parasitics. The full flow through global placement then ran
on the netlist of 108,050 cells, with the CI checks on each mode's SDC.
Three faults of the constraints came out of these runs.

2 Scan enable
=============

The flow's SDC leaves scan_en free, so that shift paths are timed and
repaired at the functional period. The placer's repair built a chain of 21
buffers to the 13,593 SE pins, and the path from scan_en was timed against
941 ps:

.. code-block:: text

   1124.38   data arrival time   u_window_sums.total_sa[2]$_DFF_P_/SE
   -263.45   slack (VIOLATED)

scan_en switches only between shift and capture, and signoff checks its
setup in shift mode against half of the 10 ns period. The flow's SDC now
bounds scan_en by that figure (set_max_delay 5000) in place of the
functional period. func.sdc holds it by case analysis and shift.sdc times
it at 10 ns, so neither signoff mode changes.

3 Reset bounds
==============

Each reset port has an input delay of half its clock's period and a
set_max_delay bound. Both resets were first bounded by one core period, and
the bound counts from the clock edge, so it includes the input delay:

.. code-block:: text

   Endpoint                              Delay  Delay  Slack
   _177605_/A (NOR2x1_ASAP7_75t_R)       941.0 2503.1 -1562.1 (VIOLATED)

presetn has an input delay of 2,500 ps against apb_clk. Each reset is now
bounded by one period of its own clock (941 ps for rst_n, 5,000 ps for
presetn). After detailed placement the slack is +2,494 ps on presetn and
+464 ps on rst_n at the slow corner.

4 Shift-mode endpoints
======================

With shift.sdc, check_setup found 4,960 unconstrained endpoints: the D and
SI pins of every register behind a clock gate, and apb_prdata. The gates'
SE pins are tied to scan_en, which shift mode holds at 1, and OpenSTA
passes no clock edge through an ICG whose SE is held at 1. Signoff times
these registers. ci-flow therefore checks shift.sdc for constraints that
match nothing only, and leaves its endpoints to signoff's early run.

The figures before and after are given in the following table.

.. table::

   ==================================  ================  ================
   Check                               Before            After
   ==================================  ================  ================
   scan_en to SE, slow corner          -263 ps           bounded at 5 ns
   presetn bound                       -1,562 ps         +2,494 ps
   Unconstrained endpoints, flow.sdc   0                 0
   Unconstrained endpoints, func.sdc   0                 0
   Unconstrained endpoints, shift.sdc  4,960             left to signoff
   ==================================  ================  ================

5 Not checked
=============

The scan_en tree has not been timed in shift mode by the flow, because of
the gated registers above. It rests on signoff.
