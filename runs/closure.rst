.. ============================================================================
.. closure.rst: sign-off of one commit from a clean clone
.. ============================================================================

==========================================
Closure: one commit from a clean checkout
==========================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 7e84c43 with an empty
build folder and 6 threads. Nothing was taken from another commit's
databases. It built every stage from synthesis, ran ``signoff run
signoff/tramore_cpr.toml -j 8 --record`` in both modes at SS, TT and FF,
and then the project checks and ``make bad-inputs``. The run took 2 hours
51 minutes, with the stage times given in the following table. A start at
the commit before was stopped in synthesis, before any database, when the
reading order of section 4.1 was found.

.. table::

   ==============================  ========
   Stage                           Minutes
   ==============================  ========
   Synthesis                       4
   Floorplan to power grid         2
   Global placement                30
   Detailed placement              3
   Clock tree                      7
   Global route                    15
   Detailed route                  35
   ECO, two rounds                 39
   Finish and GDS                  3
   Sign-off command                25
   Project checks, bad inputs      9
   ==============================  ========

The stages up to the detailed route gave the same databases as the run of
commit 3f28569 (the power grid database is byte for byte equal, and every
later figure is the same), so the flow repeats exactly at 6 threads.

2 Verdict
=========

The run ended in SIGNOFF PASS, the die-area goal of the frozen outline
included:

.. code-block:: text

   SIGNOFF PASS tramore_cpr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``--record`` wrote runs/signoff.csv, committed from this run. The figures
are given in the following table.

.. table::

   ===============================  ======================  ==============
   Figure                           Value                   Limit
   ===============================  ======================  ==============
   Setup slack, func, SS            +7.5 ps                 0
   Setup slack, shift, SS           +2,703.9 ps             0
   Hold slack, FF, both modes       +9.4 ps                 0
   Hold slack, SS and TT            +13.1 ps, +11.7 ps      0
   Core clock latency, SS           252 ps
   Port registers from the mean     41.5 ps                 47 ps
   Clock-pin slew, TT               31.2 ps                 60 ps
   Static IR drop                   1.53% (10.7 mV)         3%
   Power, workload, TT              124.6 mW
   DRC                              0 judged markers
   Die                              32,640.7 um^2           32,630 to 32,650
   Coverage, lines and branches     99.8%, 98.8%            90%
   Mutants, all and control         100%, 85%               85%, 70%
   Cells, synthesized and placed    104,884 and 116,045
   ===============================  ======================  ==============

The port registers lie 41.5 ps from the mean arrival, against 19.2 ps
before. Shift mode now times scan_en, whose paths end at the scan enable
of every flip-flop, so gated registers far from the mean count as port
registers as well. The DRC deck judged the 69 windows of its default draw,
and 26,105 markers of rules that stock blocks also break were not judged.
Figures through the register files rest on their typical-only Liberty.

3 Scan enable in shift mode
===========================

Shift mode held scan_en at 1, so no mode timed the scan-enable tree. The
mode now holds only test_mode, and scan_en is timed against the shift
clocks under its 5 ns input budget. It sets the worst shift path at SS,
and ``make flow-timing`` gives its worst slack at each corner:

.. code-block:: text

   flow timing  shift  SS   scan_en setup slack   2703.9 ps at u_terms.g_lane[3].u_arrive.sce_term[13]$_DFF_P_/SE
   flow timing  shift  SS   scan_en hold  slack     39.5 ps at u_terms.delta_history[184]$_SDFF_PN0_/SE
   flow timing  shift  FF   scan_en setup slack   3400.0 ps at u_terms.g_lane[3].u_arrive.sce_term[13]$_DFF_P_/SE
   flow timing  shift  FF   scan_en hold  slack     14.9 ps at u_terms.delta_history[184]$_SDFF_PN0_/SE

Sign-off's worst shift path at SS is the same scan_en path:

.. code-block:: text

   startpoint      scan_en (core_clk)
   endpoint        u_terms.g_lane[3].u_arrive.sce_term[13]$_DFF_P_ (core_clk)
   launch clock    271.5 ps, 271.5 ps after the edge at 0.0 ps
   capture clock   10232.6 ps, 232.6 ps after the edge at 10000.0 ps
   data delay      7161.0 ps over 24 cell stages, arrival 7432.5 ps
   slack           +2703.9 ps

With scan_en free, every clock gate passes the shift clocks, so OpenSTA
times the gated registers in shift mode too, and CI now checks that
mode's endpoints in full.

4 Flow against sign-off
=======================

4.1 Causes
----------

Two causes separated the flow's figures from sign-off's.

- The flow repaired timing last on estimated parasitics, at global route.
  On the extracted wires hold at FF read 11.6 ps worse and setup at SS
  8.4 ps better than those estimates.
- The SDC was read before the SPEF in the flow's extracted sessions. The
  port budgets count from the registers' mean clock arrival, which the SDC
  helper measures as the SDC is read, so it was taken on unextracted clock
  wires. On the last signed-off database the flow read func setup at TT as
  229.5 ps against sign-off's 223.5 ps, on the scan_out port path.

Extraction itself was not a cause: the flow's SPEF equals sign-off's but
for its date line. Loading both corners in one session was not either,
because no clock here is generated and each corner reads the SPEF on its
own (``read_spef -corner``).

4.2 Fix
-------

The ECO stage now extracts the routed database, reads the SDC after the
SPEF, and repairs slew, hold (10 ps margin at every corner) and setup (5 ps)
on the extracted wires. The new cells' nets are timed without wires in the
first round, which read hold at FF 2.3 ps better than after their route, so
a second round extracts the routed result and repairs again. The finish
stage and ``make flow-timing`` also read the SDC after the SPEF, and
flow-timing times one mode at one corner a session, as sign-off does.

.. code-block:: text

   extracted 1  fast   setup WNS    268.6 ps  TNS        0.0 ps  hold WNS      3.3 ps
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   ECO round 1: 423 nets to route again
   extracted 2  fast   setup WNS    268.7 ps  TNS        0.0 ps  hold WNS      8.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO round 2: 12 nets to route again
   final        fast   setup WNS    268.7 ps  TNS        0.0 ps  hold WNS      9.4 ps

Both rounds routed to zero violations. The hold margin is below the
10 ps aimed at by 0.6 ps, the error of the second round's estimate.

4.3 Before and after
--------------------

The flow's figures and sign-off's are compared in the following table, in
ps, before (the run of commit 3f28569) and after (this run). Before, the
flow's last repair was at global route, and its func figures are from
flow-timing with the SDC read ahead of the SPEF. Shift mode was not timed
by the flow before, and a dash marks it.

.. table::

   ==========================  ===============  ===============  ==================  ==================
   Figure                      Flow, before     Sign-off,        Flow, after         Sign-off, after
                                                before
   ==========================  ===============  ===============  ==================  ==================
   Last repair, SS setup       -0.9             +7.5             +7.5                +7.5
   Last repair, FF hold        +14.9            +3.3             +10.0               +9.4
   func, SS, setup / hold      +7.5 / +9.9      +7.5 / +9.9      +7.5 / +13.1        +7.5 / +13.1
   func, TT, setup / hold      +229.5 / +6.6    +223.5 / +6.6    +223.8 / +11.7      +223.8 / +11.7
   func, FF, setup / hold      +270.1 / +3.3    +269.1 / +3.3    +269.0 / +9.4       +269.0 / +9.4
   shift, SS, setup / hold     --               +4,010 / +9.9    +2,703.9 / +13.1    +2,703.9 / +13.1
   shift, TT, setup / hold     --               +4,289 / +6.6    +3,144.3 / +11.7    +3,144.3 / +11.7
   shift, FF, setup / hold     --               +4,449 / +3.3    +3,400.0 / +9.4     +3,400.0 / +9.4
   ==========================  ===============  ===============  ==================  ==================

After the fix the flow's last repair lies within 0.6 ps of sign-off, and
its per-mode figures equal sign-off's to 0.1 ps at every corner. The shift
setup slack fell because scan_en is now timed (section 3).

5 Worst paths
=============

``make worst-paths`` reads sign-off's reports. The worst setup path at SS
in func mode is given below.

.. code-block:: text

   startpoint      u_slicer.u_fit.kappa[1]$_SDFF_PN0_ (core_clk)
   endpoint        u_slicer.g_lane[0].u_derotator.low_product[13]$_DFF_P_ (core_clk)
   launch clock    270.7 ps, 270.7 ps after the edge at 0.0 ps
   capture clock   1165.3 ps, 224.3 ps after the edge at 941.0 ps
   data delay      835.5 ps over 21 cell stages, arrival 1106.2 ps
   required        1113.7 ps
   slack           +7.5 ps

The fitted kappa fans out to the eight lane derotators through three
buffers (49, 45 and 46 ps) before any logic, and its launch clock passes
the fit's clock gate and arrives 46 ps after the capture clock. The
multiplier's carry chain (XNOR and MAJ stages) takes the rest.

The worst shift setup path is the scan_en path of section 3. Its 5 ns input
budget and the 2.2 ns buffer tree to 15,000 scan enables set it.

The worst hold path at FF is the same in both modes:

.. code-block:: text

   startpoint      u_slicer.energy_pipe[58]$_DFF_P_ (core_clk)
   endpoint        u_solver.snap_s3[13]$_DFF_P_ (core_clk)
   launch clock    134.6 ps, 134.6 ps after the edge at 0.0 ps
   capture clock   154.0 ps, 154.0 ps after the edge at 0.0 ps
   data delay      43.5 ps over 2 cell stages, arrival 178.1 ps
   required        168.7 ps
   slack           +9.4 ps

It is a scan link from Q to SI, with one hold buffer, whose capture clock
arrives 19 ps after its launch clock. The ECO's hold repair stopped at this
path, 0.6 ps short of its 10 ps margin.

6 Project checks
================

Every project check passed on the final layout and netlist, and each
failed on its faulty input under ``make bad-inputs``:

.. code-block:: text

   layout checks: all passed          (SLVT 13.9%, 521 rows frozen, 53.0% at the start)
   m7_report: pass                    (busiest region 9,11 at 28.0%; reserve 1200 tracks, 0 used)
   unit_report: pass, 19 units placed
   SCAN FLUSH PASS
   FOURSTATE PASS
   layout checks: 2 failed
   m7_report: 1 regions over two-thirds, 1 shapes on 57 reserved tracks
   unit_report: FAIL, u_slicer has no cells
   BREAK CHECK PASS: run.sh fails chain 5 alone, tied low and crossed
   BREAK CHECK PASS: run.sh fails with the gain enable unreset
   bad-inputs: every project check failed on its faulty input

The M7 report now counts a track wherever an M7 shape overlaps its wire,
so the busiest region reads 28.0% where the earlier count gave 25.5% on
the same layout. The hand-off views and their check were added after this
commit and are recorded with the release (release.rst).

7 Not checked
=============

The DRC deck judged 69 of the die's 345 windows. The kit has no antenna
rules and no LVS deck beyond connectivity. The register files' timing,
power and IR drop are estimates. Hold at FF has 9.4 ps of margin.
