.. ============================================================================
.. first_route.rst: first routed design and its sign-off run
.. ============================================================================

==========================================
First routed design and its sign-off run
==========================================

1 Run
=====

The flow of commit 26621ad was run from the pin stage on (``make final``,
6 threads) in the working build, followed by ``signoff run`` on its final
database and GDS, with an output folder of its own. Against the route of
detail_route.rst the commit narrowed the grid's via stacks, kept the clock
pins inside the die, fed the register files' clock buffers one level
higher on the tree, paired each synchronizer's stages in its chain and
capped detailed routing at 12 iterations. The GDS rule of that commit
failed (klayout cannot stream to a name ending in ``.partial``), so the
GDS was streamed by hand with the same command and a ``.gds`` name.

2 Flow results
==============

Every stage ran to its end. The figures are given in the following table,
setup at SS and hold at the corner named.

.. table::

   ==========================  ==========  ==========  ==========  ==========
   Stage                       Setup WNS   Setup TNS   Hold SS     Hold FF
   ==========================  ==========  ==========  ==========  ==========
   Clock tree, repaired        +0.3 ps     0           +12.0 ps    +9.8 ps
   Global route, repaired      -1.1 ps     -1.5 ps     +12.1 ps    +10.0 ps
   Final, extracted            +16.8 ps    0           +1.7 ps     +2.3 ps
   ==========================  ==========  ==========  ==========  ==========

The global route had no overflow on any layer (M2 48.2%, M3 30.0%, M4
17.5%, M5 to M7 below 3%). Detailed routing reached zero violations in its
seventh iteration, after 24 minutes, at 16 GB:

.. code-block:: text

   iteration   0      1      2      3   4   5   6
   violations  21973  2347   1372   38  5   5   0

The narrower via stacks removed the 71 M3 faults of the first route. The
register files were clocked within the registers' spread, and the M7
report passed with its busiest region at 26.9% of its tracks.

3 Sign-off
==========

The run ended in SIGNOFF FAIL. Ten checks passed (lock, size, design,
bench, coverage, mutants, constrained, exceptions, sdc, goals). Nine
failed only because their pending rows were stale (placement, macros,
grid, routing, antenna, lvs, corners, parasitics, clocks). The findings
are given in the following table.

.. table::

   ==============  ===========================================================
   Check           Finding
   ==============  ===========================================================
   equiv, rtl      117 registers' next states differ from the synthesized
                   netlist, 1,053 from the RTL, and 128 register file
                   inputs
   gatesim         every run fails on the final netlist (the synthesized
                   netlist passes all 11)
   power, ir       not run, because the workload fails on the final netlist
   structure       24 unread inputs (``apb_pwdata[31:8]``) and two drivers
                   on each ``scan_out`` net
   electrical      24 input ports meet logic with no buffer
   slack           hold at SS -6.1 ps from ``scan_in[2]`` to the first
                   register of chain 2, in ``func`` and ``shift``
   crossings       the shift-mode reset entry matched nothing
   drc             6 markers of M6.W.2 (M6 at most 640 nm wide across its
                   direction) over the register files, in the 69 of 345
                   windows that were drawn
   ==============  ===========================================================

Setup passed at every corner and mode with +16.8 ps, and the clock checks
passed. Sign-off's hold figure was 7.8 ps below the flow's own.

4 Diagnosis
===========

Equivalence was run on each stage's database with a scratch copy of the
configuration. The scan-replaced database (6_scan) was equal to synthesis,
and the globally placed one (8_global_place) differed on 160 registers.
Stitching the chains alone, on the grid stage's database without
placement, kept the netlist equal. The change therefore came from
timing-driven global placement, whose resizer changes were kept
(``keep resizer changes at: 1`` in the log) and which removed 5,707 buffers
and inserted 2,409 in its first pass. The failing workload is the same
fault seen in simulation.

The two drivers of each scan output came from the stitching. Synthesis
drives each ``scan_out`` port from a buffer whose input is tied low, and
the stitching moved the port onto the chain's last register, so the buffer
was left driving a net of the port's name. No stage buffered the ports.
The failing hold path is a scan input without a buffer, whose first
register is clocked 46 ps after the register that the port budget counts
from. The M6 faults are the pads of the via stacks between the register
files' M5 and M8 straps, 756 nm tall under the 0.8 um M8 strap, 504 of them.

5 Fixes
=======

The following changes went into commits 62d4cac and 7c74629.

.. table::

   ===========================================  ==============================
   Change                                       Finding addressed
   ===========================================  ==============================
   Placement keeps no resizer change            equiv, rtl, gatesim, power, ir
   ``buffer_ports`` ahead of placement, a       electrical, slack
   buffer at each scan input
   Scan output buffer driven from the chain     structure (drivers)
   Hold repaired to 15 ps                       slack
   ``apb_pwdata[31:8]`` allowed as unread       structure (unread inputs)
   Shift-mode reset crossing entry dropped      crossings
   M5 to M8 stacks at four rows of cuts         drc (tallest M6 pad 288 nm)
   GDS streamed to ``final.partial.gds``        GDS rule
   ===========================================  ==============================

6 Not checked
=============

Power and IR drop were not analysed, because the workload failed. The DRC
deck ran on a fifth of the die's windows, so other faults may stand in the
rest.
