.. ============================================================================
.. placed_supplies.rst: buffers from timing-driven placement left unpowered
.. ============================================================================

===================================================
Buffers from timing-driven placement left unpowered
===================================================

1 Run
=====

The first global placement of a 106,693-cell netlist was held to the CI
checks. Constraints, endpoints, macros and both grids passed, and one
check failed:

.. code-block:: text

   FAIL  11878 supply pins off their supply net
   ci_checks: 1 checks failed

2 Cause
=======

Timing-driven global placement runs repair_design on the way and keeps the
buffers that it inserts (5,326 in that run, with 3,291 removed). The grid
stage connected every supply pin that existed then, and the new buffers
were created after it, with their VDD and VSS pins on no net.

3 Fix
=====

Global placement and detailed placement now end with global_connect, which
applies the rules that the grid stage stored in the database. The run on
the 108,050-cell netlist passed:

.. table::

   ===============================  =========  ========
   Check                            Before     After
   ===============================  =========  ========
   Supply pins off their net        11,878     0
   VDD and VSS grids in one piece   yes        yes
   ===============================  =========  ========
