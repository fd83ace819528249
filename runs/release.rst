.. ============================================================================
.. release.rst: release 1.0 from a clean checkout
.. ============================================================================

==========================================
Release 1.0 from a clean checkout
==========================================

1 Run
=====

Release 1.0 is commit 29b4e96. In a fresh clone of it, with an empty build
folder and 6 threads, ``make signoff`` built every stage from synthesis,
ran ``signoff run signoff/tramore_cpr.toml -j 8 --record`` and the
project's reports and checks, ``make views`` wrote the hand-off views, and
``signoff run signoff/tramore_cpr.toml --release`` judged the release. The
run times are given in the following table.

.. table::

   ==========================================  ========
   Step                                        Minutes
   ==========================================  ========
   Synthesis to GDS                            126
   Sign-off command                            22
   Project reports and checks, views, bad      27
   inputs
   ``signoff run --release``                   23
   ==========================================  ========

The first start of the run stopped in synthesis after two minutes, when
Yosys's ABC step ended with ``ERROR: ABC failed with status F``, while the
closure run and a mutant proof ran on the same machine. It was started
again in an emptied build folder, and the same step passed. The cause was
not found, and no setting was changed.

2 Verdict
=========

``make signoff`` ended in SIGNOFF PASS, and the release run in
SIGNOFF PASS with nothing pending, the check of runs/signoff.csv
included:

.. code-block:: text

   SIGNOFF PASS tramore_cpr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS tramore_cpr: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The pending list was empty. Every project check passed and failed on its
faulty input, and the views check passed:

.. code-block:: text

   layout checks: all passed
   m7_report: pass                      (runs/m7_report.rst)
   unit_report: pass, 19 units placed
   SCAN FLUSH PASS
   FOURSTATE PASS
   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: build/views/tramore_cpr_func.sdc passed
   check_sdc: build/views/tramore_cpr_shift.sdc passed
   check_liberty: build/views/tramore_cpr_SS.lib passed    (and TT, FF)
   layout checks: 2 failed
   Error: m7_report.tcl, 363 m7_report: 1 regions over two-thirds, 1 shapes on 57 reserved tracks, ...
   unit_report: FAIL, u_slicer has no cells
   BREAK CHECK PASS: run.sh fails chain 5 alone, tied low and crossed
   BREAK CHECK PASS: run.sh fails with the gain enable unreset
   check_lef: 1 checks failed on build/views_bad/size.lef      (and pin.lef, reserve.lef)
   check_sdc: 1 checks failed on build/views_bad/unmatched.sdc (and unconstrained.sdc, sourced.sdc)
   check_liberty: 1 checks failed on build/views_bad/SS.lib
   views-bad: the views check failed on every faulty copy
   bad-inputs: every project check failed on its faulty input

3 Against the closure run
=========================

The release commit adds the views, their check and reports to the closure
run's commit 7e84c43 and changes no input of a stage, so both runs built
the same layout: the final DEFs are byte for byte equal. Of the 97 figures
in the two sign-off reports, only the RTL simulation's run time differs
(0.90 s and 1.40 s). The main figures are given in the following table.

.. table::

   ===============================  ==============  ==============
   Figure                           Closure run     Release run
   ===============================  ==============  ==============
   Setup slack, func, SS            +7.5 ps         +7.5 ps
   Setup slack, shift, SS           +2,703.9 ps     +2,703.9 ps
   Hold slack, FF                   +9.4 ps         +9.4 ps
   Port registers from the mean     41.5 ps         41.5 ps
   Clock-pin slew, TT               31.2 ps         31.2 ps
   Static IR drop                   1.53%           1.53%
   Power, workload, TT              124.6 mW        124.6 mW
   Die                              32,640.7 um^2   32,640.7 um^2
   Cells, placed                    116,045         116,045
   DRC, judged markers              0               0
   ===============================  ==============  ==============

4 Hand-off views
================

``make views`` wrote the views listed in the README into ``build/views``,
and ``make views-check`` held them to the database and to a flat timing of
the ports:

.. code-block:: text

   check_lef: build/views/tramore_cpr.lef passed
   check_sdc: build/views/tramore_cpr_func.sdc passed
   check_sdc: build/views/tramore_cpr_shift.sdc passed
     pass  SS setup           largest difference   0.00 ps at apb_pwdata[6]/fall (tolerance 5.0 ps)
     pass  SS hold            largest difference   0.00 ps at in_data[63]/rise (tolerance 5.0 ps)
     pass  SS clock_to_output largest difference  -0.00 ps at out_data[4]/fall (tolerance 5.0 ps)
   check_liberty: build/views/tramore_cpr_SS.lib passed
     pass  FF hold            largest difference   0.00 ps at in_data[3]/rise (tolerance 5.0 ps)
   check_liberty: build/views/tramore_cpr_FF.lib passed

The Liberty's setup, hold and clock-to-output are set from the derated
flat timing of the session that writes them, because
``write_timing_model`` leaves out the timing derates (its raw figures were
about 20 ps below the flat timing at SS). The check's separate timing run
then agrees to 0.00 ps, so it catches a view written at the wrong corner,
with a driving cell on the clock or from the wrong parasitics, and not an
error that both runs share. The LEF leaves the 1,200 reserved M7 tracks
open in 24 stripes at x = 9.6k + 0.016 to 9.6k + 3.152 um (k = 0 to 23),
with the M7 obstructions 32 nm from the nearest reserved wire.

5 Not checked
=============

The DRC deck judged 69 of the die's 345 windows. The register files'
timing, power and IR drop rest on their typical-only Liberty. The views
check covers the LEF, the SDCs and the Liberty, and not the GDS, the
netlists, the SPEF, the model or the verdict, which are copies or
straight writes of what sign-off read.
