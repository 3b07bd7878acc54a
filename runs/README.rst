.. ==========================================================================
.. README.rst
.. Table of layout runs
.. ==========================================================================

==================
Kinross-PRD runs
==================

1 Runs
======

Each run of the flow that decided something is listed below, with a record
of its own. Timing is at the slow corner (1.08 V, 125 C) with the 5% derate
and 0.25 ns of setup uncertainty, in the functional mode. Slack before the
clock tree is taken with ideal clocks. Area is standard-cell area without
the 766,107 um2 of SRAM.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 9efa7e6
     - placement
     - +0.266
     - 0
     - -0.702
     - 30 (estimate)
     - not run
     - 2,775,689
