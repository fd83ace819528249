.. ============================================================================
.. power.rst: power of release 1.0 and its recovery in release 1.1
.. ============================================================================

==========================================
Power: release 1.0 and recovery
==========================================

1 Release 1.0
=============

1.1 Source
----------

The figures in this section are those of the sign-off run of release 1.0
(commit 29b4e96, recorded in Release 1.0 from a clean checkout), read from
its ``report.json`` and ``power/instances.tsv`` by
``scripts/power_breakdown.py``. Power is taken at TT on the extracted final
layout with the activity of the workload run on the final netlist, at the
signed-off period of 941 ps. The leakage at SS, 100 C is read from the same
final database by ``scripts/leakage.tcl`` (``make power-report``).

1.2 By group and kind
---------------------

The block's own power is the total less the register files, whose figure
is their typical Liberty view plus a fixed 4 mW each. It splits as given in
the following table.

.. table::

   =============  ========  =========  =======  =====
   Group (mW)     Internal  Switching  Leakage  Total
   =============  ========  =========  =======  =====
   Clock          3.67      5.41       0.01     9.08
   Sequential     21.96     3.24       0.04     25.24
   Combinational  15.08     15.69      0.18     30.95
   Block          40.71     24.34      0.22     65.27
   Register files                               59.28
   Total                                        124.55
   =============  ========  =========  =======  =====

Leakage at SS, 100 C is 1.449 mW for the block and 0.773 mW for the
register files (typical view), against 0.22 mW for the block at TT.

1.3 Where the block's power goes
--------------------------------

The following table gives the block's power by the role of each cell.

.. table::

   ==================================  ======  ==========
   Role                                Cells   Power (mW)
   ==================================  ======  ==========
   Scan flip-flops (SDFHx1, all LVT)   15,176  25.24
   Logic                               73,644  21.21
   Clock tree and clock gates          1,417   9.08
   Synthesis buffers                   5,459   5.80
   Inverters                           10,887  1.70
   Hold buffers                        8,008   1.20
   Repair buffers                      1,221   0.94
   Port buffers                        229     0.10
   ==================================  ======  ==========

The flip-flops are the largest part, and most of it does not depend on
their data. Of the 15,176, 12,234 are clocked every cycle and draw
24.72 mW, 2.0 uW each. The other 2,942 sit behind the 72 clock gates and
draw 0.52 mW. Flip-flops whose output toggles less than once in a thousand
cycles still draw 1.33 uW each, which is the cost of the clock pin alone.
The design is a stream pipeline, so nearly every register takes new data
each cycle. Only 94 registers with an enable in the RTL are not behind a
clock gate (0.14 mW), so gating by enables has nothing left to take. The
registers that hold still in the workload (1,592 below one toggle in a
thousand, 2.12 mW) are constant bits of wider fields and the divider's
pipeline between loads, which no enable of the design describes.

The clock tree has 692 leaf BUFx8 with 19.3 sinks each, 243 leaf BUFx12f
with 8.3, 199 BUFx12f above them and 43 delay buffers, all LVT. Its
switching power (5.41 mW) is mostly the 15,176 clock pins of 0.49 fF, and
its internal power (3.67 mW) is that of the buffers. The synthesis buffers
are mostly SLVT BUFx2 (4,191 cells, 4.46 mW), left from technology mapping
for speed. The logic is mostly RVT (80,333 cells of the block are RVT,
19,562 LVT and 16,150 SLVT).

Among the units, the registers draw as given in the following table. The
flat netlist keeps the unit in the register names only, so the logic is
not split by unit.

.. table::

   =================  ==========
   Unit               Registers
                      (mW)
   =================  ==========
   u_slicer           6.72
   u_terms            5.07
   u_solver           5.07
   u_energy_window    3.89
   u_final_derotator  3.32
   u_window_sums      0.68
   u_input_stage      0.40
   =================  ==========
