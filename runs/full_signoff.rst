.. ============================================================================
.. full_signoff.rst: make signoff from a clean checkout
.. ============================================================================

=====================================
Full sign-off from a clean checkout
=====================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 7c74629 with an empty
build folder and 6 threads: synthesis, every stage to GDS, ``signoff run
signoff/tramore_cpr.toml -j 8 --record`` in both modes at SS, TT and FF,
then the project checks and ``make bad-inputs``. The flow took 95 minutes
to GDS, and the sign-off command 19 minutes. The flow's figures are given
in the following table, setup at SS.

.. table::

   =========================  ==========  ==========  ==========  ==========
   Stage                      Setup WNS   Setup TNS   Hold SS     Hold FF
   =========================  ==========  ==========  ==========  ==========
   Detailed placement         -0.8 ps     -0.8 ps     +40.4 ps    +14.9 ps
   Clock tree, repaired       -0.8 ps     -1.3 ps     +20.5 ps    +14.6 ps
   Global route, repaired     -0.9 ps     -3.7 ps     +21.3 ps    +14.9 ps
   Final, extracted           +7.5 ps     0           +9.9 ps     +3.3 ps
   =========================  ==========  ==========  ==========  ==========

The global route had no overflow, and detailed routing reached zero
violations in 27 minutes at 16 GB. Equivalence was also run on the
databases of global placement, detailed placement, the clock tree and the
global route, with scratch copies of the configuration, while the flow went
on. All four were equal to synthesis, so the placement fix of
first_route.rst holds.

2 Sign-off verdict
==================

The run ended in SIGNOFF FAIL. One check failed on the design:
electrical, with three pins over the 320 ps slew limit at SS in both
modes.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_energy_window.data_pipe[235]$_DFF_P_/D
        0.3363 ns (at most 0.32), _169588_/Y 0.3276 ns (at most 0.32)

Eighteen further checks failed only on their pending rows, which still
described the unrouted design and under which nothing failed. Every item
of those checks passed. The sign-off figures are given in the following
table.

.. table::

   ===============================  ======================  ==============
   Figure                           Value                   Limit
   ===============================  ======================  ==============
   Setup slack, func, SS            +7.5 ps                 0
   Setup slack, shift, SS           +4,010 ps               0
   Hold slack, FF                   +3.3 ps                 0
   Hold slack, SS                   +9.9 ps                 0
   Core clock latency, SS           252 ps
   Clock skew                       78.7 ps
   Port registers from the mean     19.2 ps (core_clk)      47 ps
   Clock-pin slew, TT               31.2 ps                 60 ps
   Static IR drop                   1.53% (10.7 mV)         3%
   Power, workload, TT              124.5 mW
   DRC                              0 judged markers
   Coverage, lines and branches     99.8%, 98.8%            90%
   Mutants, all and control         100%, 85%               85%, 70%
   Cells, synthesized and placed    104,884 and 115,965
   ===============================  ======================  ==============

The DRC deck ran on 69 of the die's 345 windows. 26,107 markers in 17
rules that stock blocks also break were not judged. The register files'
power and every path through them rest on their typical-only Liberty, so
those figures are estimates.

3 Project checks
================

Every project check passed on the final layout and netlist, and each
failed on its faulty input under ``make bad-inputs``:

.. code-block:: text

   layout checks: all passed          (SLVT 13.9%, die and core frozen, 521 rows,
                                       53.0% at the start of placement)
   m7_report: pass                    (busiest region 9,11 at 25.5% of its tracks)
   SCAN FLUSH PASS                    (15 chains of 971 or 972 on clk, 601 on pclk)
   FOURSTATE PASS
   layout checks: 2 failed            (SLVT 83.1%, die one site wider)
   m7_report: 1 regions over two-thirds, 56 track crossings of the reserve
   BREAK CHECK PASS: run.sh fails chain 5 alone, tied low and crossed
   bad-inputs: every project check failed on its faulty input

4 Fix
=====

The three pins are on long nets that the flow's estimates after global
routing read as within the limit. The flow's own extraction in the finish
stage reported the same three pins. A stage on the routed database
(flow/eco.tcl) now extracts it in a session of its own, since extraction
drops the router's patches from the database in memory, and runs
``repair_design`` on that SPEF. It then destroys the wires of every net
whose cells were added, resized or moved, and routes those nets again. On
this database the repair found 10 slew violations, inserted 19 buffers and
routed 174 nets again. The pending list was emptied, since nothing else
failed.

5 Second run
============

Commit 3f28569, which added the ECO stage and emptied the pending list,
was pulled into the same clone and ``make signoff`` was run again. The
commit changed no input of the stages up to the detailed route, so their
content hashes matched and those databases were taken as built. The ECO
stage, the finish stage, the GDS, the sign-off command and the project
checks ran. The ECO routed its 174 nets to zero violations in four
iterations, and the finish stage's own extraction found no slew or
capacitance violation. The stages took 23 minutes to GDS, the sign-off
command 22 and the project checks 5.

The run ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS tramore_cpr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The figures are those of the table in section 2, with 115,984 placed cells
and a cell area of 16,181 um^2, and ``--record`` wrote them to
runs/signoff.csv. Every project check passed again on the final layout and
netlist (SLVT 13.9%, busiest M7 region 25.5%, every chain flushed, four-state
pass), and each failed again on its faulty input.

6 Not checked
=============

The whole flow was not run again from synthesis at commit 3f28569. The
stages before the ECO are deterministic at a fixed thread count (the clock
tree stage gave identical figures in two runs), but the passing run rests
on databases that the first invocation built. Antenna rules do not exist
for the kit, and the DRC deck judged the 69 windows of its default draw.
Hold at FF has 3.3 ps of margin.
