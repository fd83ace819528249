.. ============================================================================
.. window_taps.rst: cell count against the energy window length
.. ============================================================================

==============================================
Cell count against the energy window length
==============================================

1 Runs
======

The RTL was synthesized at the slow corner with the flow's settings
(LVT, RVT and SLVT, no adder map, SYNTH_ARGS = -noabc, DFFHQx4 excluded)
for several values of WINDOW_TAPS. Each run used a copy of rtl/ in the build
folder with only tcpr_pkg changed, taken from one state of the sources. The
command for a value of 7 was:

.. code-block:: text

   make synth RTL_DIR=build/flow/taps7/rtl FLOW_DIR=build/flow/taps7 SYNTH_DIR=build/flow/taps7/synth

The counts are given in the following table. Cells exclude the six macros.

.. table::

   ===========  ========  ==============  ===========  ==================
   WINDOW_TAPS  Cells     Flip-flops      Area (um2)   Against 50,000
   ===========  ========  ==============  ===========  ==================
   5            104,965   15,175          13,950       +110%
   7            105,993   15,386          14,150       +112%
   9            108,050   15,729          14,440       +116%
   11           not run
   13           110,217   16,211          14,750       +120%
   ===========  ========  ==============  ===========  ==================

Area is the Liberty area of the standard cells from Yosys's report, less
the 1,650 um2 that it gives the macros.

2 Result
========

WINDOW_TAPS = 5 comes nearest 50,000 cells, but no accepted value comes
near it. Each step of two taps moves the count by about 1,300 cells
(1.2%), because the energy window is a ninth of the logic. A generic
synthesis by unit (Yosys gates before mapping, 103,746 in all) shows where
the cells are.

.. table::

   ===================  ==============  =======
   Unit                 Generic gates   Share
   ===================  ==============  =======
   u_slicer             24,986          24.1%
   u_terms              24,765          23.9%
   u_solver             20,413          19.7%
   u_final_derotator    17,227          16.6%
   u_energy_window      11,705          11.3%
   u_window_sums        1,983           1.9%
   u_regfile            1,582           1.5%
   other                1,085           1.0%
   ===================  ==============  =======

The eight derotators (four in the slicer, four in the final derotator) hold
26,600 of the gates, the eight lane term units of u_terms 15,600, and the
solver's shared multiplier and divider 16,200. These, not the window
length, decide the size.

3 Not checked
=============

WINDOW_TAPS = 11 was not synthesized, since the trend is monotonic. The
flat netlist has no unit names on its gates, so the split by unit comes
from the generic synthesis and not from the mapped ASAP7 netlist.
