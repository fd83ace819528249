.. ============================================================================
.. drift_range.rst: laser phase drift that the tracker follows
.. ============================================================================

=============
Drift range
=============

1 Run
=====

The reference model (``model/tcpr_model.py``) was run by
``model/drift_range.py`` on the model of commit 933e7c6, which this record's
commit leaves unchanged. The stream is the testbench's own ``Channel`` of
the case generator: 16QAM at a gain of 1 (points at +-32 and +-96 steps), a
QPSK corner pilot every 32 symbols, Gaussian noise of 1 ADC step rms on I
and on Q, no nonlinear phase, and a phase that turns at a constant rate in
turns per symbol from the core reset on, for 34 turns. The block runs on
its default configuration with WINDOW_TAPS = 5. The commands were:

.. code-block:: text

   python3 model/drift_range.py 4.5e-5 4.6e-5 4.7e-5 4.8e-5 5.5e-5 1.2e-4 --turns 34 --seed 25
   python3 model/drift_range.py 4.5e-5 4.6e-5 4.7e-5 4.8e-5 5.5e-5 1.2e-4 --turns 34 --seed 7

Each took about one minute. For every output symbol the script takes the
distance from the point that was sent, in ADC steps, and counts the symbols
that lie nearer another 16QAM point than the one sent. It reports both for
each tenth of the run. This is a run of the model alone. The testbench
holds the RTL to the same model on its cases, but no RTL simulation of
these streams was made.

2 Results
=========

The figures are given in the following table. "Followed" means that no
output symbol of any tenth lay nearer another point than the one sent.

.. table::

   ===============  ====  =============================  =====================================
   Rate (turn per   Seed  Outcome                        Output error, rms (max), steps
   symbol)
   ===============  ====  =============================  =====================================
   4.5e-5           25    Followed, 34 turns             2.7 to 2.8 (11.2)
   4.5e-5           7     Followed, 34 turns             2.7 to 2.8 (11.2)
   4.6e-5           25    Followed, 34 turns             2.7 to 2.8 (12.0)
   4.6e-5           7     Followed, 34 turns             2.7 to 2.8 (11.2)
   4.7e-5           25    Lost in the first tenth        142.0 to 147.6 from the second tenth
   4.7e-5           7     Followed, 34 turns             2.8 to 2.9 (13.9)
   4.8e-5           25    Lost in the second tenth       141.4 to 146.8 from the third tenth
   4.8e-5           7     Lost in the first tenth        140.3 to 147.0 from the second tenth
   5.5e-5           both  Never locked                   142.6 to 145.2 in every tenth
   1.2e-4           both  Never locked                   138.0 to 149.8 in every tenth
   ===============  ====  =============================  =====================================

Once lock is lost, the output symbols turn against the sent points and
82 to 88% of them lie nearer another point in each tenth after the loss,
with errors up to 275 steps.
The model followed 4.6e-5 turn per symbol with both seeds and lost lock
from 4.7e-5 to 4.8e-5 turn per symbol on, by the seed. The specification
(Tramore-CPR carrier phase and gain tracker, section 5.5) gives this
range. The pilot slip count stayed 0 in every run, since the pilot grid
counts positions and not phases.

The output of the first run at 4.6e-5 and 4.7e-5 turn per symbol, seed 25,
is excerpted below.

.. code-block:: text

   rate 4.6e-05 turn/symbol: 184783 beats, 34 turns, slips 0
     tenth  symbols  rms error (steps)  max error (steps)  off the sent point
         0    73912                2.8               11.2                  0
         ...
         9    73416                2.8               11.2                  0
   rate 4.7e-05 turn/symbol: 180852 beats, 34 turns, slips 0
     tenth  symbols  rms error (steps)  max error (steps)  off the sent point
         0    72340               98.3              275.2              29324
         1    72340              142.3              275.1              60426
         ...
         9    71852              144.9              274.5              60813

3 What limits the range
=======================

This section is reasoning from the specification and was not measured
apart. The provisional derotator uses C(b - 8), whose window is centred
about 24 blocks, 768 symbols, back (specification, section 5.5). At
4.6e-5 turn per symbol the phase has moved by about 0.035 turn (12.7
degrees) since the middle of that window, so the slicer's decisions on the
outer 16QAM points come close to their boundaries before the fit catches
up. Once decisions go wrong, the phase detector's error is wrong with them
and the fit follows a phase that is not the channel's. A wider margin
needs a fit nearer in time at the provisional derotator, which is a change
of the schedule and not of the configuration.
