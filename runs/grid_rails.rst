.. ============================================================================
.. grid_rails.rst: M8 straps cut the rails off the M9 stacks
.. ============================================================================

==========================================
M8 straps cut the rails off the M9 stacks
==========================================

1 Run
=====

The first grid stage was run on a placeholder netlist that holds the six
register files, the top's ports and unconnected cells of the expected area
(167.2 x 104.5 um die). The grid had M1 and M2 rails, M9 straps of 1.6 um on
a 19.2 um period with via stacks down to the rails, and horizontal M8
straps of 1.6 um across the core. pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 3.7710) - (166.1040, 8.1090) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 9.1710) - (166.1040, 13.7790) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 22.9410) - (166.1040, 27.2790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

2 Cause
=======

The rails and the M8 straps both run east to west. A stack from a VSS rail
to a VSS M9 strap must pass through M8, and a VDD M8 strap above that rail
blocks it along the rail's whole length, together with the 0.5 um spacing
that M8 demands of wide metal. Every rail within about 2 um of an M8 strap
of the other net was left without a single stack, which is 21 bands of
rows across the full width. Adding layers between M2 and M7 would have
repaired the channels, but at the cost of M5 and M6, which the symbol buses
need.

3 Fix
=====

M8 now runs only over the register files, where no rails lie. Each
macro's M5 straps climb to M8 straps across the macro, and the M8 straps
meet the M9 straps with V8 arrays. The M9 straps were halved to 0.8 um on a
9.6 um period, so that both nets cross each macro of a back-to-back pair
when the pair's west edge sits in a window of the period (0.38 to 5.30 um).
The macro stage places the pairs in that window. The reserve follows the
same period: the first 50 of every 150 M7 tracks.

The result on the same placeholder is given in the following table.

.. table::

   ===========================  ======================  =======================
   Figure                       Before                  After
   ===========================  ======================  =======================
   pdngen                       PDN-0179, no grid       grid built
   Rails without a stack        21 bands of rows        none
   VDD, VSS in one piece        not reached             PSM-0040 on both
   M7 reserve                   not reached             900 of 2613 tracks
   Supply shapes on reserve     not reached             0
   ===========================  ======================  =======================

4 Not checked
=============

The via stacks and the V8 arrays have not been through the kit's DRC deck,
because no GDS was streamed. The static drop with M8 only over the macros
is unchecked until a routed run reaches signoff's drop analysis.
