.. ============================================================================
.. development_8.rst: development run 8, release 1.3's change signed off
.. ============================================================================

==========================================
Development run 8
==========================================

1 Run
=====

Development run 8 ran ``make signoff``, ``make views``, ``signoff run
--release`` and ``signoff lock`` at commit df7aafd, in the clone of
development run 7, whose build folder held release 1.2's release build.
``make base-check`` found the base's final database, DEF and netlist equal
to release 1.2's, so every base stage was taken as built, as were the
patched sources' synthesis and the patch script's database of development
run 7 (their inputs had not changed). The route rounds, the GDS, sign-off
and every check ran. Threads were pinned at 6.

Sign-off gave SIGNOFF PASS with 29 checks passed, 4 not applicable
(antenna, rebuilt, levels and faults) and the record written.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  routing      6 of 6 items passed, 809 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
   SIGNOFF PASS tramore_cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The views check and ``make bad-inputs`` stopped on a fault of the views'
verdict script: the sign-off report lists the base's database as an input
too, since the frozen table reads it, and the script took every input whose
name ends in ``final.odb``. Commit b9729e8 matches the path itself. In the
same clone at b9729e8, ``make views-check``, ``make bad-inputs`` and ``make
views`` then ran on the same layout (section 4). Every other project check
passed in the run itself.

2 Route rounds
==============

The patch changed 30 nets. ``eco/route.sh`` routed them in five rounds, as
in the trial on release 1.2's build before the run, and the table gives
what each round's check found against the base.

.. table::

   =====  ===========  ============  ===============================================
   Round  Kept          New markers   Held nets in them
          regular
   =====  ===========  ============  ===============================================
   1      0            4             ``apb_pwdata[0]``, ``_006835_``,
                                     ``clknet_leaf_8_pclk``, ``_018973_``
   2      4            2             ``_028015_``, ``net13434``
   3      6            3             ``apb_paddr[5]``, ``_090872_``, ``_028063_``
   4      9            1             ``_035959_``
   5      10           0             --
   =====  ===========  ============  ===============================================

Every marker was a corner-spacing marker on M3 or M4 between a changed net
and a held one. Of the 10 nets kept regular the router changed one,
``_090872_``, so sign-off counts 31 nets rerouted. Each round took about 4
minutes at 6 threads.

3 Figures
=========

The figures of sign-off and of the project checks are given in the
following table, against release 1.2's release run.

.. table::

   ==================================  ====================  ====================
   Figure                              Development run 8     Release 1.2
   ==================================  ====================  ====================
   Setup at SS, func                   +5.0 ps               +5.0 ps
   Hold, worst corner (FF), func       +13.1 ps              +13.1 ps
   Setup at SS, shift                  +2,367.4 ps           +2,367.4 ps
   APB port registers from the mean    13.9 ps (SS)          --
   Core port registers from the mean   33.3 ps (SS)          33.3 ps
   Clock-pin slew                      48.9 ps               48.9 ps
   Block power at TT                   57.87 mW              57.87 mW
   Leakage at SS, 100 C                0.774 mW              0.774 mW
   Static IR drop                      1.36%                 1.36%
   SLVT cells                          6.6%                  6.6%
   M7, busiest region                  30.6%                 30.6%
   Wire length                         463,763 um            463,559 um
   Synthesized cells                   104,153               104,439
   Coverage, lines and branches        100%, 99.2%           99.8%, 98.9%
   Mutants, all and control            100%, 85%             100%, 85%
   ==================================  ====================  ====================

The flag's flip-flop is the APB port register farthest from the mean
(237.9 ps against 224.1 at SS), since the ungated ``pclk`` leaves arrive
later than the gated ones. The scan flush found 15,290 scan flip-flops on
the chains, as before, and the scan entry run (seed 1, 15,290 shift cycles,
both resets at their minimum lengths) compared 3,839 output beats and 31
register reads with the model. The four-state run of the patched RTL, the
layout, M7 and unit checks, and the spare check (18 spares in use) passed.

``make slack-compare`` compared every endpoint's slack with the base's, at
SS (setup) and FF (hold) in both modes. In ``func`` at SS, 1,535 endpoints
moved in setup by more than 0.05 ps and 782 in hold, and at FF 730 and 489.
They are summarized in the following table.

.. table::

   ======================  ==============  ============================================
   Endpoints               Moved (SS)      Cause
   ======================  ==============  ============================================
   APB registers           setup -69.7 to  The reset, select and read-enable nets, whose
                           +2.2 ps, hold   routes the patch replaced, reach most of the
                           -12.0 to +33.5  register file. The largest, -69.7 ps of setup
                           ps              on 5 ns, is read data bit 8, which now passes
                                           the flag's AOI21 and inverter.
   ``apb_pslverr``         setup -25.2,    Its register's output drives one more load,
                           hold +18.8 ps   the flag's NOR2.
   Core registers          -3.0 to +3.2    Coupling with the new and rerouted wires
                           ps              beside them (``u_input_stage`` block
                                           counters, energy window products).
   Other ports             -1.0 to +0.9    The same
                           ps
   ======================  ==============  ============================================

No worst slack of a mode or corner moved. Of the endpoints whose slack
fell, the lowest end at +24.2 ps of setup (``u_terms.prior_theta[15]``, from
+24.3 ps, at SS) and +22.5 ps of hold (a reliability register's scan input,
from +22.8 ps, at FF).

4 Views and faulty inputs at b9729e8
====================================

In the same clone at commit b9729e8, which changes the verdict script, the
views' figures and two reports but no stage, ``make views-check``, ``make
bad-inputs``, ``make views``, ``make eco-masks`` and ``make views-figures``
ran on development run 8's layout, and each passed. The views check
passed on the LEF, both SDC views and the three corners' Liberty pairs,
and every faulty input failed its check as it must.

.. code-block:: text

   scan-entry-bad: a core reset of 6 cycles failed as it must
   final.v: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   views-bad: the views check failed on every faulty copy
   bad-inputs: every project check failed on its faulty input

Then ``signoff run --record`` gave SIGNOFF PASS again (29 checks) and wrote
the 17 recorded figures of ``tramore_cpr_eco`` into ``runs/signoff.csv``,
``signoff run --release`` gave SIGNOFF PASS with 30 checks (the record
compared) and nothing pending, and ``signoff lock`` passed. The release
bars of the run itself had failed on the record alone, because the
clone's update to b9729e8 during them had removed the rows that its
``--record`` had written.

.. code-block:: text

   SIGNOFF PASS tramore_cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   LOCK PASS

The nets of the change touch the masks M1, V1, M2, V2, M3, V3, M4, V4 and
M5 (``make eco-masks``). The views give ``apb_pwdata[8]`` setup and hold
arcs to ``pclk`` (integration notes, section 13.2); at SS its setup is
-16.2 and -6.9 ps and its hold 104.5 and 79.9 ps, for rising and falling
data.
