.. ============================================================================
.. m7_report.rst: M7 track use of the release layout
.. ============================================================================

==============================
M7 track use of release 1.0
==============================

1 Run
=====

``make m7-report`` read the final routed database of the release run
(commit 29b4e96, release.rst). The core is divided into regions of
10 x 10 um from its south-west corner, and a track counts as used in a
region where any M7 wire, via or supply shape overlaps its wire
(centre +/- 16 nm). The reserve's obstructions are not counted as use. A
region may use at most two-thirds of its tracks, and no shape may lie on a
reserved track. The full table of the 345 regions is written to
``build/flow/final_m7.rpt`` by the same target.

2 Summary
=========

The report's summary lines were:

.. code-block:: text

   M7 tracks:    3571 at 0.064 um, minimum width 0.032 um
   M7 shapes:    23322 grid, 172 signal, 24 obstructions not counted
   M7 reserve:   1200 of 3571 tracks in 24 stripes (33.6%), 0 used
   M7 grid:      363 of 3571 tracks (10.2%)
   M7 signal:    48 of 3571 tracks (1.3%)
   M7 used:      401 of 3571 tracks (11.2%)
   Regions:      345 of 10 x 10 um (23 columns, 15 rows), 0 over two-thirds, mean share 5.3%
   Full table:   build/flow/final_m7.rpt

The reserve keeps 1,200 of the 3,571 M7 tracks (33.6%) in 24 stripes of
50 tracks, one every 9.6 um, from the south edge to the north edge, and no
shape of the block lies on any of them. The grid's via stacks under the M9
straps take 363 tracks (10.2%), and the block's own signals 48 (1.3%).

3 Busiest regions
=================

The ten busiest regions are listed below, with the limit of two-thirds of
each region's tracks and the margin to it. Share is used over tracks.

.. code-block:: text

   rank  column  row  x (um)             y (um)             tracks  reserved    grid  signal    used  crossed    free    share   limit  margin
      1  9       11     91.08 to  101.08   111.08 to  121.08     157        50      41       3      44        0      63    28.0%     104      60
      2  12      12    121.08 to  131.08   121.08 to  131.08     156        50      41       2      43        0      63    27.6%     104      61
      3  9       12     91.08 to  101.08   121.08 to  131.08     157        50      41       2      43        0      64    27.4%     104      61
      4  12      11    121.08 to  131.08   111.08 to  121.08     156        50      41       1      42        0      64    26.9%     104      62
      5  18      12    181.08 to  191.08   121.08 to  131.08     156        50      37       7      42        0      64    26.9%     104      62
      6  12      13    121.08 to  131.08   131.08 to  141.08     156        50      41       0      41        0      65    26.3%     104      63
      7  18      11    181.08 to  191.08   111.08 to  121.08     156        50      37       4      41        0      65    26.3%     104      63
      8  9       13     91.08 to  101.08   131.08 to  141.08     157        50      41       0      41        0      66    26.1%     104      63
      9  19      11    191.08 to  201.08   111.08 to  121.08     156        50      37       2      39        0      67    25.0%     104      65
     10  18      13    181.08 to  191.08   131.08 to  141.08     156        50      37       0      37        0      69    23.7%     104      67

Every busiest region lies over the register files, where the macro grid's
M7 stacks feed the M8 straps, and the busiest uses 28.0% of its tracks
against the limit of 66.7%. No region is over two-thirds.

4 Failing case
==============

``make bad-inputs`` runs the report on a copy of the database with a
supply wire laid across 10 um of M7 over the reserve, and the report
fails:

.. code-block:: text

   FAIL  grid VSS shape 21.080 to 31.080 um, y 21.080 to 23.080 um, on reserved M7 tracks
   FAIL  region 2,2 uses 156 of 156 M7 tracks (100.0%), limit 104
   M7 reserve:   1200 of 3571 tracks in 24 stripes (33.6%), 57 used
   Error: m7_report.tcl, 363 m7_report: 1 regions over two-thirds, 1 shapes on 57 reserved tracks,
   0 tracks where reserve and obstructions differ
