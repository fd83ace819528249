.. ============================================================================
.. development_5.rst: development run 5 of the release 1.2 flow
.. ============================================================================

==========================================
Development run 5
==========================================

1 Run
=====

Development run 5 built the RTL and flow of release 1.2 (gated divider
stages, rotating delay banks, BUFx4 clock leaves, a trunk of BUFx8 at
most, synthesis buffers removed before repair, power recovery after the
tree, and scan chains stitched again by clock leaf) in a clone of its own,
with an empty build folder and 6 threads, and then ran ``make signoff``
with ``--record``, ``make views`` and ``signoff run --release``. It was
started three times, because each start found a fault in the new flow,
and each restart kept the stages before the fix.

.. table::

   =====  ===========  ===========================================================
   Start  Commit        Outcome
   =====  ===========  ===========================================================
   1      d83636a      Workload failed on the tree database (3,848 errors); the ECO
                       stopped with DRT-1231
   2      7822add      Stopped in the tree stage, because the port test of the
                       buffer removal counted supply nets, so nothing was removed
   3      4083775      Ran to the end; the pending list was emptied (4caa49b)
                       before the sign-off step
   =====  ===========  ===========================================================

The faults and their fixes are the following.

- The removal of synthesis buffers took the only buffer of five scan
  outputs, so those ports hung on functional nets. Stitching the chains
  again then moved a port off a net named after it, and the written
  netlist drove that name twice, once from the functional register and
  once from the new chain end. The workload's fit registers read wrong
  values from the tree database on (sign-off's power check, run on each
  stage's database: global placement and placement passed, the tree
  failed). The removal now keeps every buffer next to a port, and the
  restitching moves a chain end only through buffers that serve the port
  alone, and stops with an error where a port has none.
- The ECO's detailed route stopped with ``DRT-1231`` (no access point) on
  the ``SE`` pin of ``u_terms.s3_net_held[3]``, a net it had not touched,
  next to a cell that the repair had placed. Each round now also routes
  again the nets of the cells in the same row within 1 um of a changed
  cell (629 nets in the first round here).
- The first fix tested every net of a buffer for a port, supply nets too,
  so every buffer counted as next to a port. Only signal nets are tested
  now.

The third start reused the global placement of the second, since the fix
touched procedures that global placement does not call; the release run
builds every stage. Stage times are given in the following table.

.. table::

   ==========================================  ========
   Step                                        Minutes
   ==========================================  ========
   Synthesis                                   4
   Floorplan to spare cells                    1
   Global placement (beside a CI run)          24
   Detailed placement                          3
   Clock tree, scan chains by leaf, recovery   10
   Global route                                18
   Detailed route                              29
   ECO, Vt recovery and one round              22
   Finish and GDS                              2
   Sign-off command                            16
   ==========================================  ========

2 Verdict
=========

``make signoff`` ended in SIGNOFF FAIL on one goal, the die area:

.. code-block:: text

   PASS  power        4 of 4 items passed, 608 s
   PASS  slack        39 of 39 items passed, 534 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 32764 (at most 32650)
   SIGNOFF FAIL tramore_cpr (not signed off): 27 passed; failed: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan derived its rows from the netlist's area at 53% utilization,
and the changed RTL, about 1% larger, took 522 rows in place of the
frozen 521: a die of 228.960 x 143.100 um. The layout checks failed on
the same outline, and the spare check on every spare group's position,
which is listed for the frozen die. Commit 220f803 takes the rows from
``CORE_ROWS = 521``, which gives the frozen 228.528 x 142.830 um die at
53.27% utilization for this netlist. Every other check of the sign-off
command passed, the block power goal among them:

.. code-block:: text

   pass block_power_mw: 57.848 (at most 58.7)

The other project checks gave the following lines:

.. code-block:: text

   layout checks: 3 failed            (die, core, rows; SLVT 6.6% of cells)
   m7_report: pass
   unit_report: pass, 19 units placed
   spare_check: FAIL, 2379 faults     (positions of the frozen die)
   SCAN FLUSH PASS                     (15 chains of 979 or 980, 601 on pclk)
   FOURSTATE PASS
   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: build/views/tramore_cpr_func.sdc passed     (and shift)
   check_liberty: ..._SS_early.lib ..._SS_late.lib passed (and TT, FF)
   bad-inputs: every project check failed on its faulty input

``signoff run signoff/tramore_cpr.toml --release`` failed on the same
goal alone (28 passed, the record of ``runs/signoff.csv`` among them), and
``signoff lock`` passed.

This run is therefore not the development run that release 1.2 needs
before its release run. Development run 6 (commit 220f803, every stage
from an empty folder) was started after it.

3 Figures
=========

The main figures against releases 1.1 and 1.0 are given in the following
table.

.. table::

   ===============================  ==============  ==============  ==============
   Figure                           Release 1.0     Release 1.1     Development 5
   ===============================  ==============  ==============  ==============
   Setup slack, func, SS            +7.5 ps         +5.0 ps         +3.9 ps
   Setup slack, shift, SS           +2,703.9 ps     +2,785.9 ps     +2,222.2 ps
   Hold slack, FF                   +9.4 ps         +12.1 ps        +11.6 ps
   Clock-pin slew, TT (limit 60)    31.2 ps         30.3 ps         46.5 ps
   Static IR drop                   1.53%           1.53%           1.36%
   Block power, less the register   65.27 mW        63.57 mW        57.85 mW
   files' estimate (goal 58.7)
   Clock                            9.08 mW         8.99 mW         7.30 mW
   Sequential                       25.24 mW        24.36 mW        21.76 mW
   Combinational                    30.95 mW        30.22 mW        28.79 mW
   Leakage at SS, 100 C, block      1.449 mW        0.705 mW        0.773 mW
   SLVT share of cells              13.9%           5.5%            6.6%
   Hold buffers                     8,008           8,089           3,388
   Cells, placed                    116,045         117,855         111,742
   Cell area                        16,185 um^2     16,354 um^2     16,137 um^2
   Wire length                      484,431 um      487,048 um      461,562 um
   DRC, judged markers              0               0               0
   ===============================  ==============  ==============  ==============

The block's power is 11.4% below release 1.0, on a die one row taller
than the frozen one. The leakage at SS rises by 0.068 mW over release
1.1, because 7,373 cells are SLVT against release 1.1's 6,534,
mostly repair buffers that the global route's slew repair added (261 nets
over the slew limit after global routing, against 17 in release 1.1, left
long by the removed synthesis buffers and the new chain links). The routed
database before the ECO measured 59.52 mW (``--only power``), and the ECO's
Vt recovery (24,916 cells moved up one flavor) took it to 57.85 mW.

.. image:: development_5.png
