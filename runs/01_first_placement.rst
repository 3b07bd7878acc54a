.. ==========================================================================
.. 01_first_placement.rst
.. First full-size synthesis and placement
.. ==========================================================================

=======================================
Run 01: first full-size placement
=======================================

1 Run
=====

The complete RTL at LANES = 16, with all seven SRAMs, was synthesized at the
slow corner and taken through the floorplan, the scan flop swap, the power
grid, global placement, scan stitching by location, timing repair and
detailed placement. The flow scripts are those of commit 9efa7e6, on the RTL
of commit ce78961.

Synthesis gave 162,218 cells and 19,540 registers, with 2,310,012 um2 of
cells. At the 62% starting utilization with the SRAMs, the core came to
4.961 mm2, which the 4:1 strip makes 4449.60 um by 1115.10 um (295 rows).
After the scan swap and 2,142 repair buffers, utilization was 71% with the
SRAMs.

.. image:: pictures/place_01.png
   :width: 100%

2 Results
=========

The placed report at the slow corner reads as below (ideal clocks, placement
parasitics).

.. code-block:: text

   worst slack max 0.266
   tns max 0.000
   worst slack min -0.702
   tns min -120.519
   filter.group_block[3].lanes.lane_block[0].lane.accumulator_block[0].value[47]  0.27 (MET)
   back.ratio.partial_high[51]  0.38 (MET)
   back.ratio.partial_high[58]  0.39 (MET)

Setup is met. The three worst paths are a group's accumulator load control
fanning out to its lane's 48-bit accumulator and the ratio unit's partial
product registers. Every hold miss is at an SRAM data or bit-mask input,
which needs about 1.0 ns of hold at the slow corner. These are left to the
clock tree stage, where the SRAM clock is taken early and delay cells are
added, as the budget plans.

Global routing of this placement (not saved) used 21.1% of the resources
and left no overflow after its repair passes, with the tightest spot at
112% near x = 1786 um, y = 374 um.

3 Decisions
===========

The cell count is 162,218 against the estimate of 105,000. LANES stays at
16, because the throughput target of 16 tap-products per cycle at R = 8
needs 16 lanes: 12 lanes give 12 per cycle. The outline follows the
synthesized area.

Metal5 straps across the core were tried in the power grid and closed every
vertical track beside them, because their via stacks to the Metal1 rails
fill Metal2 to Metal4 along each strap. The rails now climb straight to
the TopMetal1 straps, and Metal5 carries supply over the SRAMs only.

4 Not checked
=============

Fast-corner hold, IR drop and routed timing were not run for this
placement.
