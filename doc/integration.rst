.. ==========================================================================
.. integration.rst
.. Notes for chip integration of the receiver macro
.. ==========================================================================

==========================================
Kinross-PRD receiver macro: integration
==========================================

Release 1.6 is the release that the chip takes. Its layout is release
1.5's byte for byte, a new layout of release 1.4's function with two faults
of the RTL mended and config_clk's insertion delay inside the window, on
release 1.0's outline, pins and pin order. Release 1.6 adds a mend of point
control that acts only at ``LANES = 8``, so for the chip it is release 1.5
(section 11). Sections 1 to 5 give its figures, from release 1.5's layout
and whole sign-off run (run 23), its release run (run 24) and release 1.6's
release run (run 26). Sections 6 to 11 give what each later release changed
for the chip, and section 10 sets release 1.5's figures beside release
1.4's.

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
the east edge. The insertion delay is taken from the clock pin to every
register and SRAM clock pin, registers behind clock gates included. The
clock gates' own clock pins are pins of the tree and are listed apart. The
figures of release 1.5's final layout are listed below, as the project's
clock check reads them on the extracted layout at each corner's RC, midway
between the early and late edge, the same in both modes (run 23).

===========================  ==============  ==============  ==============
Clock and sinks (ns)         slow            typical         fast
===========================  ==============  ==============  ==============
sample_clk, every sink       2.299 to 2.651  1.480 to 1.730  1.022 to 1.209
sample_clk, registers        2.496 to 2.651  1.613 to 1.730  1.120 to 1.209
sample_clk, register mean    2.584           1.679           1.172
sample_clk, SRAM lead        0.237 to 0.285  0.150 to 0.200  0.100 to 0.150
sample_clk, skew             0.352           0.250           0.187
sample_clk, gates' clock     1.643 to 2.212  1.074 to 1.453  0.760 to 1.035
pins
config_clk, every sink       2.538 to 2.578  1.594 to 1.612  1.071 to 1.076
config_clk, skew             0.041           0.018           0.005
===========================  ==============  ==============  ==============

The insertion window of the specification (2.2 to 2.7 ns at the slow
corner) holds for every sink of both clocks, the sample_clk sinks with
0.099 ns to spare at the bottom and 0.049 ns at the top, and the config_clk
sinks with 0.338 ns and 0.122 ns. The skew stays within 0.6 ns at every
corner, in both modes. config_clk reaches its 84 registers through nine
delay cells at its root and a small tree, so the chip can balance both
clocks of the column alike. The SRAM clock pins lead the registers by 0.2
to 0.3 ns, so that the 512x64 read path keeps its slack. The Liberty models
give the insertion of each corner as their clock tree arcs.

sample_clk must run while sample_rst_n is low, because the sample-domain
reset is synchronized on both edges. The minimum reset lengths are in the
specification (section 6.2). Inside the block the synchronized resets meet
recovery and removal at every corner in both modes (``make report-resets``,
run 23). In the functional mode the sample reset's tree meets recovery by
2.789 ns at the slow corner and removal by 1.155 ns at the fast corner, and
spreads over 0.771 ns at the slow corner. The config reset's tree meets
removal by 0.455 ns at the fast corner. In shift mode, where test_mode
passes the reset pins straight to the trees, the worst removal of the block
is 0.064 ns at the fast corner. sample_rst_n also clears the two flops of
the acknowledge synchronizer on config_clk straight from its pin. test_mode
and scan_en are static in the functional mode and tied low there.

4 Power
=======

The supply pins are the vertical TopMetal1 straps, 4 um wide at a 60 um
pitch, on which the chip's TopMetal2 grid lands. The block draws nothing
on TopMetal2. Its grid is sized for 2% static IR drop from the TopMetal1
pins, and the remaining 1% of the specification's 3% belongs to the chip's
grid above it. Where a TopMetal2 line is wider than 5 um and runs beside
another for over 50 um, the chip keeps 5 um between them (the kit's rule
TM2.bR).

Release 1.5 draws 115.45 mW on the workload at the typical corner,
16.29 mW of it in the clock tree and 5.68 mW in the SRAMs (run 23).
Fed ideally at its 225 VDD and 224 VSS pin shapes on TopMetal1, as
sign-off takes a block's pins, its own static drop is 0.666 mV (0.056% of
1.2 V, run 24), so nearly all of the 3% is left to the chip's grid. The
figure leaves out the chip's TopMetal2 grid and its bumps.
Four instances draw 461.8 mW on the workload. Release 1.5 draws 0.81 mW
more than release 1.4, 0.79 mW of it in the clock tree of its new layout.
Release 1.3's power at the slow corner and on the ratio4096 run (section
8) was not measured again for releases 1.4 and 1.5.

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
written in a layout tool session of its own and timed on the SPEF of its
own corner, with only that corner's libraries loaded, since with several
corners loaded a model would take the slow corner's clock-to-output and
hide hold misses at the top. In release 1.5's views, chain_out_valid
follows sample_clk by 1.45 ns in the fast model and 3.28 ns in the
slow one, at the first point of their tables. The kit characterizes its SRAMs for the fast corner at -55 C, so the
SRAM arcs of the fast model are at -55 C while its cells are at -40 C.

=======  ======  ===========  ========================  ===============
Corner   Supply  Temperature  Interconnect              SRAM view
=======  ======  ===========  ========================  ===============
slow     1.08 V  125 C        nominal R, C x 1.12       slow_1p08V_125C
typical  1.20 V  25 C         nominal RC                typ_1p20V_25C
fast     1.32 V  -40 C        nominal R, C x 0.88       fast_1p32V_m55C
=======  ======  ===========  ========================  ===============

The models are written from the functional mode's constraints without the
input drivers, which would otherwise be counted into every arc. Their setup,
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

The GDS carries no metal fill. Fill and the kit's density rules are
therefore left to the chip, which fills the die as a whole. The block's own
DRC runs the kit's main rules at every release. The kit's extra rule sets
ran on release 1.1's GDS in part, five of the six parts of their earlier
split with no error (run 10), and on the GDS of releases 1.2, 1.3 and 1.5
the main and extra sets ran with no marker (runs 15, 19 and 25). They have
not run on release 1.4's GDS.

5.1 Pin order
-------------

The signal pins are listed below in the order of the pin file. The west end
comes first from south to north, then the south and north edges from west
to east, and last the east end from south to north. Each offset is in um
along the edge, from the south-west corner of the die to the centre of the
pin.

.. include:: pin_order.rst

6 Release 1.1
=============

Release 1.1 is an ECO on the routed layout of release 1.0. For the chip it
changes the items below and nothing else.

* STATUS bits 5 to 7 (CIC_CLIPPED, FIR1_CLIPPED, FIR2_CLIPPED) record
  clipping in each stage, as the interface specification gives them
  (section 3.4). Release 1.0 reads them as 0, and its CIC output has the
  erratum of the specification (section 14.1).
* 630 spare cells in 30 groups along the strip (specification, section
  14.5), for a later fix in metal alone.
* The views are written from the ECO's layout. The LEF's outline, pins and
  pin order equal those of release 1.0 (``make RELEASE=1.1 compare-views``),
  so the chip's floorplan does not change.

The corner SPEFs and the models of release 1.1 are extracted as sign-off
defines its corners: one extraction at nominal with the kit's rules and the
kit's cut resistances, then the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast corner, with the resistance left nominal. Release 1.0's
views scaled resistance and capacitance together by 1.11 and 0.89, and its
typical view came out at 0.90 of nominal, because the scaling steps of its
extraction compounded. On release 1.0's own layout the release 1.1
extraction reads the register clock 22 ps earlier at the slow corner (mean
2.534 ns against 2.556 ns), 69 ps later at the typical corner and 23 ps later
at the fast corner, and equals sign-off's own SPEF within 0.1 ps at every
sink.

The clock figures of release 1.1 (run 10), as the project's clock check reads
them on the extracted layout, are listed below.

===========================  ==============  ==============  ==============
sample_clk (ns)              slow            typical         fast
===========================  ==============  ==============  ==============
every sink                   2.267 to 2.632  1.457 to 1.695  1.000 to 1.191
registers                    2.471 to 2.632  1.597 to 1.695  1.099 to 1.191
register mean                2.539           1.642           1.137
SRAM lead on register mean   0.237 to 0.272  0.162 to 0.186  0.115 to 0.136
skew over every sink         0.365           0.239           0.191
clock gates' clock pins      1.468 to 2.062  0.973 to 1.345  0.696 to 0.944
config_clk, every sink       1.090 to 1.110  0.716 to 0.730  0.505 to 0.515
===========================  ==============  ==============  ==============

The 55 new registers sit on leaves that arrived by 2.60 ns before the ECO,
one new register a leaf, and read 2.496 to 2.576 ns at the slow corner after
routing. Read with the same extraction, release 1.0's registers lay at 2.470
to 2.631 ns with a mean of 2.534 ns at the slow corner, so the ECO moved the
register range by 1 ps at either end and the mean by 5 ps.

The models' main figures at the slow corner change as listed below (run 10
against run 09). Part of each change comes from the new extraction.

==================  ===========  ===========
Arc (slow, ns)      Release 1.0  Release 1.1
==================  ===========  ===========
setup, largest      1.905        1.921
hold, largest       2.017        2.001
clock to output     5.858        5.851
minimum period      7.467        7.696
clock tree, latest  2.598        2.579
==================  ===========  ===========

The minimum period grows with the new CIC flag's path (section 14.2 of the
specification). The ECO's antenna repair wired config_req, config_addr[0],
[1] and [3] and config_wdata[22] again, which moved their setup arcs by up to
0.42 ns and their hold arcs by up to 0.38 ns at the slow corner, far inside
the register port's 16 ns budget. At the typical corner most arcs grow by
about 5%, because release 1.0's typical view was extracted at 0.90 of
nominal.

7 Release 1.2
=============

Release 1.2 holds release 1.1's function and is laid out anew from
synthesis, so it replaces releases 1.0 and 1.1 for the chip. Against release
1.0 it changes the items below and nothing else.

* STATUS bits 5 to 7 (CIC_CLIPPED, FIR1_CLIPPED, FIR2_CLIPPED) and the CIC
  underflow fix, as release 1.1 has them (section 6).
* 630 spare cells in 30 groups along the strip, placed as release 1.1's and
  fixed before placement (specification, section 13.1), for a later fix in
  metal alone.
* Planned reset trees (specification, section 13.2). The reset pins'
  requirements of section 3 stay as they are.

The outline, the pins with their shapes and layers, and the pin order are
release 1.0's. Sign-off's frozen check holds them against a committed copy
of release 1.0's die, rows, SRAM places and pins, and ``make compare-views``
finds the LEF's size, its 303 pins and the 301 rows of the pin order equal to
release 1.0's. The SRAMs stand where release 1.0 has them. The views are
written from release 1.2's final layout and extracted as sign-off defines its
corners (section 6), so the interconnect column of the corner table in
section 5 reads nominal R with C x 1.12 and C x 0.88 for release 1.2.

The clock figures of the three releases at the slow corner, as the project's
clock check reads them on each extracted layout, are listed below.

===========================  ==============  ==============  ==============
sample_clk, slow (ns)        Release 1.0     Release 1.1     Release 1.2
===========================  ==============  ==============  ==============
every sink                   2.267 to 2.652  2.267 to 2.632  2.305 to 2.640
registers                    2.491 to 2.652  2.471 to 2.632  2.524 to 2.640
register mean                2.556           2.539           2.574
SRAM lead on register mean   0.240 to 0.289  0.237 to 0.272  0.221 to 0.269
skew over every sink         0.385           0.365           0.335
config_clk, every sink       1.094 to 1.115  1.090 to 1.110  1.057 to 1.092
===========================  ==============  ==============  ==============

Release 1.0's figures come from its own extraction (R and C scaled
together), the others from sign-off's corners. At the typical and fast
corners release 1.2 reads 1.497 to 1.741 ns over every sink with a register mean of 1.677 ns and 0.244 ns of skew at the typical corner, and 1.051 to 1.240 ns, 1.181 ns and 0.188 ns at the fast corner (run 14). The clock gates' own clock pins lie at 1.766 to 2.216 ns at the slow corner.

The models' main figures at the slow corner are listed below for the three
releases, each read at the first point of its tables (no input slew, no
load). The setup and hold arcs are the largest over the ports of each
clock.

=================================  ===========  ===========  ===========
Arc (slow, ns)                     Release 1.0  Release 1.1  Release 1.2
=================================  ===========  ===========  ===========
minimum period, sample_clk         7.467        7.696        7.528
setup, sample_clk ports            1.905        1.921        2.272
hold, sample_clk ports             2.017        2.001        1.942
setup, config_clk ports            1.464        1.409        3.725
clock tree, latest                 2.598        2.579        2.633
=================================  ===========  ===========  ===========

The minimum period of release 1.2 reads 7.528 ns, as the model takes the
worst register path of the block (specification, section 16.1). The
config_clk port arcs grow by about 2.3 ns, as the register port logic
lies farther from its pins than in release 1.0, and stay far inside the
register port's 16 ns budget. Setup arcs of the sample_clk ports grow by
up to 0.37 ns, and the port budgets hold at every corner (sign-off, run
14).

Inside the block the resets meet recovery and removal at every corner in
both modes (``make report-resets``, run 14). The sample reset's tree meets recovery by 2.530 ns at the slow corner in
the functional mode and removal by 1.273 ns at the fast corner, and its
arrivals spread over 0.835 ns at the slow corner. The config reset's tree
meets removal by 1.883 ns and spreads over 0.049 ns. In shift mode, where
test_mode passes the reset pins straight to the trees, the trees' removal is
2.267 and 2.047 ns at the fast corner, and the worst removal of the block is
that of the config synchronizer's flops, which config_rst_n clears
directly: 0.057 ns at the fast corner (0.027 ns in release 1.0).

The layout draws 143.9 mW on the workload at the typical corner (run
14), 22.9 mW of it in the clock tree, against 143.0 mW for release 1.0.

8 Release 1.3
=============

Release 1.3 holds release 1.2's function, clock, outline, pins and pin
order, and draws less power (specification, section 17). For the chip it
changes the items below and nothing else.

* Power: the CIC datapath follows the ratio in slices, the MAC lanes'
  idle accumulators see a zero operand (each accumulator's addend is the
  product ANDed with that accumulator's load enable, so it is zero while
  the accumulator holds), 28 clock gates stop rarely loading
  register groups, and the clock leaves are sized down where their sinks
  arrive early. The register map, the STATUS bits and every timing budget
  of the interface specification are release 1.2's.
* The views are written from release 1.3's final layout, extracted as
  sign-off defines its corners. ``make compare-views`` finds the LEF's size,
  its 303 pins and the 301 rows of the pin order equal to release 1.0's, so
  the chip's floorplan does not change.

Release 1.3's figures below come from run 17's final layout, which the
release run (run 18) built again byte for byte. Power on the workload and
on the ratio4096 run, each from sign-off's power check on the release
layout of each release (run 17):

==============================================  ===========  ===========
Power (mW)                                      Release 1.2  Release 1.3
==============================================  ===========  ===========
workload, typical corner (1.20 V, 25 C)         143.95       115.36
workload, slow corner (1.08 V, 125 C)           117.02       93.71
ratio4096 run, typical corner                   79.75        65.51
clock tree, workload, typical corner            22.90        15.42
==============================================  ===========  ===========

Four instances on the chip draw 461.4 mW on the workload at the typical
corner with release 1.3, against 575.8 mW with release 1.2.

The clock figures at the slow corner, as the project's clock check reads
them on each extracted layout:

===========================  ==============  ==============
sample_clk, slow (ns)        Release 1.2     Release 1.3
===========================  ==============  ==============
every sink                   2.305 to 2.640  2.275 to 2.634
registers                    2.524 to 2.640  2.501 to 2.634
register mean                2.574           2.569
SRAM lead on register mean   0.221 to 0.269  0.238 to 0.294
skew over every sink         0.335           0.359
config_clk, every sink       1.057 to 1.092  1.108 to 1.128
===========================  ==============  ==============

At the typical corner release 1.3 reads 1.454 to 1.701 ns over every sink,
with a register mean of 1.654 ns and 0.247 ns of skew, and at the fast
corner 0.985 to 1.188 ns, 1.141 ns and 0.203 ns. The clock gates' own clock
pins lie at 1.473 to 2.152 ns at the slow corner.

The models' main figures at the slow corner, read as in section 7:

=================================  ===========  ===========
Arc (slow, ns)                     Release 1.2  Release 1.3
=================================  ===========  ===========
minimum period, sample_clk         7.528        7.472
setup, sample_clk ports            2.272        2.206
hold, sample_clk ports             1.942        2.003
setup, config_clk ports            3.725        2.865
clock tree, latest                 2.633        2.612
=================================  ===========  ===========

Release 1.3's config_clk model gives a least period of 7.741 ns, from the
register port's acknowledge to its held write data; the register port runs
at 40 ns. The sample_clk port budgets hold at every corner (sign-off's slack
check, run 17).

Inside the block the resets meet recovery and removal at every corner in
both modes (``make report-resets``, run 17). The sample reset's tree meets
recovery by 1.841 ns at the slow corner in the functional mode and removal
by 1.601 ns at the fast corner, and spreads over 0.633 ns at the slow
corner. The config reset's tree meets removal by 1.320 ns. In shift mode the
worst removal of the block is again the config synchronizer's, which
config_rst_n clears through a delay cell in release 1.3: 0.118 ns at the
fast corner (0.057 ns in release 1.2).

The kit's extra DRC rule sets, with the main rules,
ran on release 1.2's GDS (run 15), on release 1.3's release GDS (run 19)
and on release 1.5's (run 25) with no marker, so no marker is listed for
any of them. The block carries
no metal fill, as in every release: fill and the kit's density rules are
left to the chip (section 5).

Releases 1.4 and 1.5 (sections 9 and 10) replace release 1.3 for the chip.
Releases 1.2 and 1.3 stay buildable by ``make rebuild-1.2`` and ``make
rebuild-1.3``.

9 Release 1.4
=============

Release 1.4 is release 1.3 with errata 2 and 3 of the specification fixed
(specification, section 18.1), made as a metal-only ECO on release 1.3's
final layout. For the chip it changes the items below and nothing else.

* A clearing write of STATUS.DROPPED at the edge of a new drop leaves
  DROPPED set, so a clear never hides a drop that the host has not read.
* A FIR2_LENGTH write that is taken (not while armed) starts the
  coefficient generator at the new L2, whatever value it holds, and cancels
  a pending bank and a requested swap. After such a write the host strobes
  only after BANK_PENDING rises, since points strobed before it read the
  bank of the earlier L2 and their results are undefined. If
  GENERATOR_REFUSED rises after a FIR2_LENGTH write, the active bank does
  not fit L2, and the host writes pulse parameters that the generator
  accepts before it strobes again.
* The masks: release 1.3's base layers stand, and the layers that the mask
  list below names are made again.

The register map, the STATUS bits, every port, pin and timing budget and
the views' pins are release 1.3's. ``make compare-views`` finds the LEF's
size, its 303 pins and the 301 rows of the pin order equal to release
1.0's, as for release 1.3.

The mask list is the layer-by-layer XOR of both releases' GDS (``make
RELEASE=1.4 mask-list``, run 21). The layers that differ are listed
below. No base layer differs, and TopVia1, TopMetal1, TopVia2 and
TopMetal2 do not differ.

=======  ===========  ======  ==========
Layer    GDS          Shapes  Area (um2)
=======  ===========  ======  ==========
Via1     19/0         27      0.370
Metal2   10/0         180     9.675
Via2     29/0         101     1.129
Metal3   30/0         164     41.792
Via3     49/0         32      1.155
Metal4   50/0         193     305.039
Via4     66/0         70      2.527
Metal5   67/0         132     315.192
=======  ===========  ======  ==========

The chip therefore remakes the eight masks Via1 to Metal5. Metal1 does not
differ, since the Metal1 enclosures of the removed and the new vias lie
inside the cells' own Metal1 pins. With every touched net routed whole, no
smaller set serves, because the touched nets' old wiring alone spans Via1
to Metal5.

Two of the 60 mux2 spares are used, both in group 10 (x 1,686 um,
y 285 um), and every other spare cell stands as placed: 58 mux2, 120
nand2, 120 nor2, 60 inv, 60 buf and 60 scan flops, in the 30 groups of
the spare cell table (specification, section 14.5).

Release 1.4's figures against release 1.3's, each from its release run
(run 18 and run 21):

=========================================  ===========  ===========
Figure                                     Release 1.3  Release 1.4
=========================================  ===========  ===========
setup slack, func, slow corner (ns)        +0.529       +0.529
hold slack, worst mode and corner (ns)     +0.064       +0.064
power, workload, typical corner (mW)       115.36       114.64
clock tree power, workload (mW)            15.42        15.50
sample_clk insertion, slow corner (ns)     2.275-2.634  2.277-2.634
sample_clk register mean, slow (ns)        2.569        2.569
sample_clk skew, every sink, slow (ns)     0.359        0.357
wire length (um)                           7,954,400    7,956,250
=========================================  ===========  ===========

The models of release 1.4 differ from release 1.3's by at most 2.2 ps in
any table value at the slow corner, 1.3 ps at the typical and 0.7 ps at the
fast. The resets meet recovery and removal at every corner in both modes
(``make report-resets``) with the slack of section 8, and the sample
reset's tree spreads over 0.638 ns at the slow corner against 0.633 ns.

10 Release 1.5
==============

Release 1.5 is a new layout of release 1.4's function with two faults of
its RTL mended and config_clk's insertion delay brought into the window
(specification, section 19). It keeps release 1.0's outline, pins and pin
order, and ``make compare-views`` finds its views' pins and pin order equal
to release 1.0's. For the chip it changes the items below.

* A register access that a sample-domain reset catches before config_ack
  rises is performed again after the reset, and config_ack rises once,
  after the reset, with a read's value from after the reset (interface
  specification, section 3.2). The master keeps config_req high through a
  sample-domain reset.
* An abort whose strobe lands just before the aborted point's first output
  starts the new point at its own first output, as the specification gives.
* config_clk reaches its registers inside the window of 2.2 to 2.7 ns at
  the slow corner, as sample_clk does, so the chip balances both clocks of
  the column alike (section 3).
* config_clk may run at any period from 40 ns to 100 ns (specification,
  section 6.1).
* The masks: every layer is made anew, since the cells and wiring of the
  whole block change.
* The 630 spare cells stand in the 30 groups of the spare cell table
  (specification, section 14.5), and none is used, so the two mux2 spares
  of group 10 that release 1.4 took are free.

The register map, the STATUS bits, every port, pin and timing budget and
the views' pins are release 1.4's. ``make compare-views`` finds the LEF's
size, its 303 pins and the 301 rows of the pin order equal to release
1.0's, and ``make check-views`` finds 3,501 arcs of the three models within
3% (or 1 ps) of the routed timing, the largest at 0.47%.

Release 1.5's figures against release 1.4's, from runs 23 and 24 and from
run 21:

==========================================  ===========  ===========
Figure                                      Release 1.4  Release 1.5
==========================================  ===========  ===========
setup slack, func, slow corner (ns)         +0.529       +0.515
hold slack, worst mode and corner (ns)      +0.064       +0.037
power, workload, typical corner (mW)        114.64       115.45
clock tree power, workload (mW)             15.50        16.29
sample_clk insertion, slow corner (ns)      2.277-2.634  2.299-2.651
sample_clk register mean, slow (ns)         2.569        2.584
config_clk insertion, slow corner (ns)      1.108-1.128  2.538-2.578
flat setup, two instances, slow (ns)        +1.623       +0.322
flat hold between two instances, fast (ns)  +0.480       +0.464
wire length (um)                            7,956,250    7,921,219
==========================================  ===========  ===========

The flat setup slack between two abutted instances is smaller because
the placer put the trigger pass-through register (front.capture.trigger_pin)
3.2 mm from the trigger pins, so the trigger path between the instances
crosses the strip twice. It is met at every corner and mode, and the port
budgets of the interface specification hold.

11 Release 1.6
==============

Release 1.6 mends point control's head tests, which at ``LANES = 8`` read
the queue's entry count as zero (specification, section 20). At
``LANES = 16`` the function is release 1.5's. Synthesis gives release 1.5's
netlist, and the flow gives release 1.5's final DEF byte for byte (SHA-256
4b392d7b...) and its GDS equal but for the time stamps of its library and
structure records. Masks, views, pins, pin order, timing, power and the
spare cells are therefore release 1.5's, and a chip built with release 1.5
holds release 1.6's function. Its release run (run 26) gave release 1.5's
figures again.
