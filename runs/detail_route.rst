.. ============================================================================
.. detail_route.rst: first detailed route, stopped out of memory
.. ============================================================================

==================================================
First detailed route, stopped out of memory
==================================================

1 Run
=====

The globally routed database (global_route.rst) was routed in detail with
``make route`` (flow/detail_route.tcl), 6 threads, at most 64 iterations.
The script read the global route's own log first and went ahead because it
found no overflow and a setup WNS of -14.4 ps, above its limit of -20 ps.

2 Result
========

The router converged to 71 violations and, 52 minutes after the stage
started, was killed by
the kernel, out of memory, in its first stubborn-tiles iteration. No
routed database was written. The violations after each iteration are
given in the following table.

.. table::

   =========  ===================  ==========
   Iteration  Kind                 Violations
   =========  ===================  ==========
   0          optimization         32,805
   1          optimization         8,188
   2          optimization         7,483
   3          optimization         780
   4          optimization         203
   5 to 7     optimization         132, 109, 88
   8 to 11    guides tiles         77, 77, 71, 71
   12         stubborn tiles       killed
   =========  ===================  ==========

The router's memory stayed at 15 to 17 GB up to iteration 11 and rose to
46 GB within 5 minutes of iteration 12. The tool's and the kernel's lines:

.. code-block:: text

   [INFO DRT-0195] Start 12th stubborn tiles iteration.
       Completing 50% with 71 violations.
       elapsed time = 00:05:06, memory = 46061.39 (MB).
   Out of memory: Killed process 26177 (openroad.bin) total-vm:49740952kB, anon-rss:49002024kB

3 Diagnosis
===========

All 71 remaining violations are on M3 (41 metal spacing, 30 shorts), and
every one is between a signal and a supply net, VSS in 59 and VDD in 12.
They are spread over the whole core, but each lies under an M9 strap of
its net: at 7.1, 35.7, 55.3, 131.7 and 199.2 um, for example, which are
the VSS straps of grid periods 0, 3, 5, 13 and 20 (6.7 to 7.5 um in each
9.6 um period). The signal wires there meet the M3 landings of the
via stacks from the M2 rails to M9. It is not yet known why VSS fails
five times as often as VDD. A likely cause is the VSS strap's offset
against the M3 track grid (pitch 36 nm), which would leave the next
track too close to the landing's edge, but this was not measured.

These violations were stuck from iteration 10 on, and the stubborn-tiles
iteration, which widens its windows around them, is where the memory ran
out.

4 Next run
==========

The via stacks under the M9 straps belong to the grid stage. Their M3
landings should be checked against the M3 tracks, and the strap offsets
or the stack's cut pitch moved so that each landing sits between tracks.
The router should also stop after the guides-tiles iterations (about
``-droute_end_iter 12``) or run with fewer threads, so that the last
violations can be read from a written database instead of being lost.

5 M7 report
===========

No routed database exists, so the M7 report could not run on one. On the
globally routed database it counts the grid's shapes only (23,322 M7
shapes, signal wires being guides there) and passes, with regions between
6.4% and 24.4% of their tracks in use. To show it failing, a copy of that
database was given one signal wire on reserved M7 track 10 and a second
net on every free track of the region at column 5, row 2. The report's
lines on that copy:

.. code-block:: text

   FAIL  m7_probe on reserved M7 track 10 (x = 0.656 um, y = 19.984 to 40.016 um)
   FAIL  region 5,2 uses 105 of 157 M7 tracks (66.9%, at most 66.7%)
   M7 shapes 23428, regions 345, busiest region 5,2 at 66.9% of its tracks
   Shapes on reserved tracks: 1
   Error: m7_report.tcl, 237 m7_report: 1 regions over two-thirds, 1 track crossings of the reserve

The second line shows a weakness of the reserve's layout. Its period is
9.6 um and the report's regions are 10 um wide, so a region can hold 105
or 106 free tracks of 156 or 157 (66.9% to 67.9%). The reserve alone then
does not hold a region to two-thirds, and the report fails only where
signals and grid fill every free track of a region.

6 Not checked
=============

No DRC count, extracted timing, fill, GDS or layout of the routed design
exists. The finish script (flow/finish.tcl) was run only on the globally
routed database, where fill placed 495,075 cells and extraction found no
wires, as expected. The GDS rule's klayout command ran to completion on a
placed DEF, but from another folder, where the LEF paths of the
technology file do not resolve, so the stream itself is unchecked.
