.. ============================================================================
.. clock_tree.rst: first clock trees on the placed design
.. ============================================================================

==================================
First clock trees, 5 window taps
==================================

1 Run
=====

The placed database of the run with 5 taps (placed_timing.rst) was taken
through ``make cts`` (flow/cts.tcl) with 6 threads. The trees use LVT
buffers (BUFx4, BUFx8 and BUFx12f, BUFx12f at the root), clusters of at
most 20 sinks within 30 um, and clock wires estimated on M5. The register
files' clock pins were taken off ``clk`` before the tree was built. Each
register file then got a BUFx8 of its own, driven from the net that feeds
the nearest leaf buffer of the ungated register tree, so that it sits as
many buffers below the root as the registers do. After the tree the SDC
was read again with ``::clock_tree_built`` set, so the port budgets count
from the register at the mean arrival, and setup and hold were repaired at
both corners. The stage took 5 minutes.

A first attempt was stopped after the tree. It took every buffer named
``clkbuf_leaf_*_clk`` as a leaf, but the tree builder treats the 32 clock
gates on ``clk`` as macros and names their tree that way, while the
register tree is built on a net of its own (``clk_regs``). The register
files would have been fed from 94 to 161 um away:

.. code-block:: text

   u_sym_ram1.u_mem      fed from clknet_1_1__leaf_clk               160.9 um from its leaf

The script now walks the buffers from the ``clk`` port, through no clock
gate, and takes the buffers that drive flip-flops. In the second run every
register file was fed from within 25 um:

.. code-block:: text

   Leaf buffers of the clk register tree: 614
     u_err_ram0.u_mem      fed from clknet_6_29__leaf_clk_regs          14.7 um from its leaf
     u_sym_ram1.u_mem      fed from clknet_6_63__leaf_clk_regs          24.7 um from its leaf

2 Tree
======

The register tree of ``core_clk`` has 12,236 sinks, 724 buffers and a
depth of 6 to 7 below its root. The clock arrival at the registers, with
parasitics estimated from placement and the 5% derates, is given in the
following table.

.. table::

   ============  ======  =========  =======  ========  =======  ========
   Clock         Corner  Registers  Least    Median    Latest   Mean
   ============  ======  =========  =======  ========  =======  ========
   ``core_clk``  slow    14,577     227.1    279.6     297.3    279.1
   ``core_clk``  fast    14,577     125.7    164.8     174.5    163.7
   ``apb_clk``   slow    603        207.4    215.1     224.7    216.2
   ``apb_clk``   fast    603        116.8    121.1     133.1    122.4
   ============  ======  =========  =======  ========  =======  ========

Times are in ps. At the slow corner 98% of the ``core_clk`` registers lie
between 262 and 288 ps. ``report_clock_skew`` gives 207 ps of setup skew
for ``core_clk``, but that figure is measured to a clock gate's own clock
pin, which is early by design. The register files are clocked later than
the registers, at 332 to 339 ps (slow), about 55 ps after the mean. Their
BUFx8 drives the two 25 fF clock pins and the wire to them, where a leaf
buffer drives about 16 fF.

3 Timing
========

Timing before and after repair is given in the following table, setup at
the slow corner and hold at the fast one.

.. table::

   ========================  ===============  ===============
   Figure                    After the tree   After repair
   ========================  ===============  ===============
   Setup WNS                 -23.7 ps         +0.1 ps
   Setup TNS                 -620.1 ps        0
   Hold WNS                  -36.5 ps         +9.7 ps
   Hold TNS                  -14,205.8 ps     0
   Setup endpoints failing   104              0
   Hold endpoints failing    3,260            0
   Hold buffers              285 (placed)     4,325
   Utilization               53.4%            55%
   ========================  ===============  ===============

Setup repair inserted 75 buffers and resized 22 cells. Hold repair
inserted 4,040 buffers. They were counted by what they drive: 2,155 end on
a scan input (``SI``), most of the others form chains towards one, 159 end
on a functional ``D`` and about 150 on the register files' write data,
address and enables. The scan chains were stitched by location before the
tree, in bands of 10 um, so a chain often steps from one leaf cluster to
the next. Such a step has no logic between ``QN`` and ``SI`` and fails hold
by the skew between the two leaves.

4 Next run
==========

The chains should be stitched again after the tree, in order of leaf
cluster, which the scan and placement scripts own. The register files'
buffer should be a BUFx12f placed at their pins, or fed from one level
higher, to bring them within about 20 ps of the registers' mean.

5 Not checked
=============

Clock slew at the clock pins (the limit is 60 ps at the typical corner)
and the port skew rule were not measured. Parasitics are estimates, and
figures that involve the register files rest on their typical-only
Liberty and are estimates.
