.. ==========================================================================
.. 03_first_route.rst
.. First routed layout and the clock aim
.. ==========================================================================

=========================================
Run 03: first routed layout
=========================================

1 Run
=====

The first full run from the placement of run 01 took the trunk-and-spine
tree, timing repair at the slow and fast corners, global routing with
antenna repair, detailed routing and the GDS.

.. code-block:: text

   4_cts    setup +0.62 ns, hold +0.10 ns (fast), TNS 0, 609 hold buffers, 72.9 %
   5_1_grt  overflow 0, 35 gcell edges above the adjusted capacity (free tracks left)
   5_2_drt  0 violations after 5 iterations
   final    setup +0.67 ns, hold +0.06 slow / +0.05 fast, TNS 0, 3,634,988 um2

Timing closed at this first pass, but the project's clock check failed:
sinks arrived 2.059 to 2.618 ns after the pin, with the register mean at
2.503 ns and the SRAM pins 0.294 to 0.444 ns ahead of it. The placement
estimate had priced the long clock wires unevenly. Once routed, the west
quarter sat 0.14 ns ahead of the third. The SRAM chains, hung on full tree
nets, had one to nine buf_2 stages whose long feed wires read up to 0.09 ns
differently once routed.

2 Fix
=====

The quarters are balanced and the SRAM chains aimed again in the
global-route stage, on global-route estimates, which came within 0.03 to
0.04 ns of the extracted figures. Each SRAM chain is launched beside its
feed, so that a buf_8 drives the long wire. Three trial runs then set the
aim: six trunk stages with a builder skew bound of 0.15 ns spread the
quarter means over 2.51 to 2.66 ns; balancing to the latest quarter put the
earliest SRAM pin at 2.141 ns, under the 2.2 ns floor; trimming every
quarter to an absolute aim of 2.62 ns passed, with 0.032 ns of margin at the
floor and 0.015 ns at the ceiling.
