.. ============================================================================
.. development_7.rst: development run 7, the first metal-only change
.. ============================================================================

==========================================
Development run 7
==========================================

1 Run
=====

Development run 7 ran ``make signoff``, ``make views``, ``signoff run
--release`` and ``signoff lock`` at commit 530a01d, in a clone whose build
folder held release 1.2's release build, so that every stage of the base
was taken as built. The ECO's stages, synthesis of the patched RTL, the
patch, its route, the GDS and every check ran. Threads were pinned at 6.

Sign-off gave SIGNOFF FAIL with 28 checks passed and one failed, routing.
The frozen table passed with 16 of 16 items (no cell added, removed,
resized or moved, V5 and M6 to M9 unchanged, the flag's flip-flop the one
new clock sink), and so did equivalence with the patched RTL's synthesized
netlist, the RTL check, the bench with its new ``error_flag`` run,
coverage, mutants, gate-level simulation, timing, power and IR drop.
``signoff run --release`` failed on routing alone (29 passed), and
``signoff lock`` passed.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1073 s
           fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _006835_ and
           u_regfile.error_flag_n at 74.583 6.187 um, _018973_ and _028043_ at 80.235
           3.300 um, apb_pwdata[0] and net426 at 70.083 2.526 um and 1 more
   PASS  frozen       16 of 16 items passed, 368 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
   SIGNOFF FAIL tramore_cpr_eco (not signed off): 28 passed; failed: routing

Of the project checks, the flow's timing, the endpoint comparison, the power
report, the worst paths, the picture, the layout, M7, unit and spare checks
(18 spares in use), the scan flush, the scan entry run and the four-state
run passed. The views check and, in ``make bad-inputs``, the views' own
faulty copies stopped on a fault of the Makefile (below). Every other
faulty input of ``make bad-inputs`` failed its check, the base check among
them, on a copy of the base netlist with one line added.

2 Causes and fixes
==================

Routing. The patch routes its changed nets in a scratch session in which
every other net is special, so that the router keeps its wires. The router
then checks corner spacing on M3 only between the wires that it routes, and
four new wires stood too close to the corners of held ones. A check with
every wire regular (``drt::check_drc`` in a box around the routed nets)
finds the same four markers, and nothing else that the base lacks in that
box. A first fix, routing the held net of each marker again as well, moved
the fault to its next neighbour in each round (4, 3 and 6 new markers). A
second, keeping every net in a box around the patch regular, left the
router at 20 violations, the base's own markers in that box among them.
The fix of commit df7aafd keeps each held net of a new marker regular,
with its wires, in the next round (``eco/route.sh``), so that the router
checks every rule against it, and judges each round by the check against
the base in the same box.

Views. ``flow/views.mk`` is read before ``eco/eco.mk``, which then defined
the copy's folder, so the model archive's prerequisite read ``/applied``.
The folders of the change are now set at the top of the Makefile.

Netlist. ``eco/finish.tcl`` left fill and tap cells in the final netlist,
because it took them from the Liberty, where they have none. It now takes
them from the libraries of the database, as the flow's finishing stage does.

3 Hold of the flag's inputs
===========================

Before this run, the patch was tried on release 1.2's routed database by
hand. The ungated ``pclk`` leaves arrive about 33 ps after the mean from
which the APB input budgets count, and the flag's group lies beside the
``apb_pwdata[8]`` pin, so the first patch missed hold at FF. The table
gives the worst hold at FF after each try, from the finishing stage's
extraction.

.. table::

   ======================================================  =============  ===========================
   Patch                                                   Hold at FF     Worst path
   ======================================================  =============  ===========================
   Logic only, 10 spares                                   -20.6 ps       ``apb_pwdata[8]`` to the flag
   Two buffers and an inverter pair on ``apb_pwdata[8]``   -7.0 ps        ``apb_psel`` to the flag
   Also an inverter pair and a buffer on ``apb_psel``      +6.0 ps        ``apb_pslverr`` register to the flag
   Also a buffer after the registered error                +13.2 ps       the base's own (+13.1 ps)
   ======================================================  =============  ===========================

Setup at SS stayed at the base's +5.0 ps throughout, and the flag's paths
have more than 1.4 ns of setup slack.
