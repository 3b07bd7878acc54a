.. ==========================================================================
.. integration.rst
.. Notes for chip integration of the receiver macro
.. ==========================================================================

==========================================
Kinross-PRD receiver macro: integration
==========================================

1 Column
========

The chip stacks four instances of ``kinross`` in a column by abutment, with
their long edges facing each other. Instance 0 is at the bottom. Every
north pin of an instance lies at the same x offset and on the same layer as
its partner on the south edge of the next instance, so the column connects
by abutment without routing. The pairs are listed below. The chain and
strobe pins alternate between Metal2 and Metal4, and the trigger pair is on
Metal2.

==================  ===============  ===========
North pin           South partner    x (um)
==================  ===============  ===========
trigger_out         trigger_in       about 300
strobe_out          strobe_in        3900 to 4100
chain_out_data      chain_in_data    3900 to 4100
chain_out_tag       chain_in_tag     3900 to 4100
chain_out_valid     chain_in_valid   3900 to 4100
chain_out_ready     chain_in_ready   3900 to 4100
==================  ===============  ===========

The exact offsets are those of the LEF abstract.

The bottom instance takes trigger_in and strobe_in from the chip and has
chain_in_valid tied low. The top instance's chain_out_* go to the chip's
result reader, which drives chain_out_ready.

2 Per-instance settings
=======================

The trigger and the strobe reach instance ``k`` one cycle later than
instance ``k - 1``. The chip therefore programs each instance as below, so
that all four restart, gate and stamp strobes on the same ADC sample.

===========  ==========  ============  ============
Instance k   GATE_DELAY  STROBE_DELAY  INSTANCE_ID
===========  ==========  ============  ============
0            base + 3    3             0
1            base + 2    2             1
2            base + 1    1             2
3            base        0             3
===========  ==========  ============  ============

3 Clocks and resets
===================

sample_clk enters at the west edge next to the ADC pins, and config_clk at
the east edge. The insertion delay of sample_clk from its pin to the
registers is 2.2 to 2.7 ns at the slow corner, with the SRAM clock pins 0.3
to 0.4 ns earlier, so that the chip can balance the column against the ADC
capture block. The Liberty views give the figures at each corner.

sample_clk must run while sample_rst_n is low, because the sample-domain
reset is synchronized on both edges. The minimum reset lengths are in the
specification (section 6.2). test_mode and scan_en are static in the
functional mode and tied low there.

4 Power
=======

The supply pins are the vertical TopMetal1 straps, 4 um wide at a 60 um
pitch, on which the chip's TopMetal2 grid lands. The block draws nothing
on TopMetal2. Its grid is sized for 2% static IR drop from the TopMetal1
pins, and the remaining 1% of the specification's 3% belongs to the chip's
grid above it. Where a TopMetal2 line is wider than 5 um and runs beside
another for over 50 um, the chip keeps 5 um between them (the kit's rule
TM2.bR).

5 Views
=======

The hand-off views are written by ``make views`` into one folder, all from
the same routed layout. They are listed below.

============  =================  =============================================
View          File               Contents
============  =================  =============================================
GDS           kinross.gds        layout, merged with the cells' own GDS
LEF           kinross.lef        abstract with outline, pins and obstructions
netlist       kinross.v          routed netlist without fill and decap cells
Liberty       kinross_slow.lib   timing model at the slow corner
Liberty       kinross_typ.lib    timing model at the typical corner
Liberty       kinross_fast.lib   timing model at the fast corner
SPEF          kinross_slow.spef  parasitics at the slow corner
SPEF          kinross_typ.spef   parasitics at the typical corner
SPEF          kinross_fast.spef  parasitics at the fast corner
SDC           kinross_func.sdc   functional mode
SDC           kinross_shift.sdc  scan shift mode
pin order     kinross_pins.csv   signal pins by edge, as in section 5.1
============  =================  =============================================

The corners of the models and parasitics are listed below. Each model is
timed on the SPEF of its own corner, with only that corner's libraries
loaded. The kit characterizes its SRAMs for the fast corner at -55 C, so the
SRAM arcs of the fast model are at -55 C while its cells are at -40 C.

=======  ======  ===========  ========================  ===============
Corner   Supply  Temperature  Interconnect              SRAM view
=======  ======  ===========  ========================  ===============
slow     1.08 V  125 C        maximum RC (R, C x 1.11)  slow_1p08V_125C
typical  1.20 V  25 C         nominal RC                typ_1p20V_25C
fast     1.32 V  -40 C        minimum RC (R, C x 0.89)  fast_1p32V_m55C
=======  ======  ===========  ========================  ===============

The models are written from the functional mode's constraints. Their setup,
hold and pulse-width arcs include the block's 5% derate, and the minimum
period arcs its setup uncertainty as well. The output delays and clock-tree
delays are nominal, so the top applies its own derate to them. Output delay
tables are indexed by the load that the top adds at the pin, without the
block's own wire. The pulse-width arcs carry the clock reconvergence credit
inside the block, as the routed check gives it. ``make check-views``
compares every arc of each model with the routed timing at its corner and
fails where one differs by more than 3% and by more than 1 ps.

Budgets of the ports count from the mean clock arrival at the port
registers, as the interface specification gives them.

5.1 Pin order
-------------

The signal pins are listed below in the order of the pin file. The west end
comes first from south to north, then the south and north edges from west
to east, and last the east end from south to north. Each offset is in um
along the edge, from the south-west corner of the die to the centre of the
pin.

.. include:: pin_order.rst
