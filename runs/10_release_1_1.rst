.. ==========================================================================
.. 10_release_1_1.rst
.. Release 1.1 ECO and sign-off run
.. ==========================================================================

===============================
Run 10: release 1.1 by ECO
===============================

1 Run
=====

``make RELEASE=1.1 final`` rebuilt release 1.0's final database from the
committed scripts (its DEF equals run 09's byte for byte), applied the patch
to a copy of the sources, synthesized it and ran the ECO stage. The layout
inputs are those of commit c2d1542 and did not change up to commit 23a42e2,
from which sign-off ran (``signoff run signoff/kinross_1_1.toml --record``),
and the own checks ran as ``make RELEASE=1.1`` targets on four threads. A
first sign-off run of the same layout was stopped after its bench failed in
ten runs. The bench ran from the project's root and read release 1.0's
expected results, so the testbench now takes its case folder from a plusarg
(commit aa3ee44).

.. image:: pictures/route_10.png
   :width: 100%

2 ECO stage
===========

The netlist step found 55 new registers and 99 changed ones (the 96 CIC
result bits and bits 5 to 7 of the read data), copied 471 gates and reused
637 nets of release 1.0 that carry the same functions. 478 endpoints were
alike in simulation but not proved in bounded time, and 68 were proved by
SAT. Both groups keep release 1.0's gates, and the own proof below covers
them. The stage's counts are listed below.

=================  ======  ==================  =======
Added              Count   Removed             Count
=================  ======  ==================  =======
copied gates          471  dead gates              180
new registers          55  registers                 0
ties of new logic       0  fill                164,202
spare cells           480
spare ties            150  fill put back       162,844
repeaters             216
hold cells              0
antenna diodes          5
total               1,377
=================  ======  ==================  =======

Hold met its margin before repair (worst 0.070 ns against 0.030 ns), so the
stage added no hold cell. The router wired 1,790 touched nets with no
violation. Each new register went to the nearest sample_clk leaf with room
that arrived by 2.60 ns, one a leaf, at leaf arrivals of 2.517 to 2.595 ns
on release 1.0's SPEF. The event registers of the filter engine sit 154 and
195 um from their logic, because the leaves near it are full. The new scan
flops joined chains 4, 7 and 9 to 12, which now hold 1,297 to 1,314 flops
against a limit of 1,314 (1% over the mean of 1,301.3).

The antenna repair added its five diodes on port nets of the register
interface (config_req, config_addr[0], [1] and [3], config_wdata[22]), which
the router then wired again. This moved the models' setup arcs of those
pins by up to 0.42 ns and their hold arcs by up to 0.38 ns at the slow
corner (section 5).

3 Sign-off
==========

.. code-block:: text

   PASS  lock         1 of 1        PASS  slack        42 of 42
   PASS  design       14 of 14      PASS  corners      12 of 12
   PASS  bench        16 of 16      PASS  clocks       16 of 16
   PASS  coverage     3 of 3        PASS  electrical   19 of 19
   PASS  mutants      2 of 2        PASS  sdc          21 of 21
   PASS  gatesim      24 of 24      PASS  constrained  19 of 19
   OPEN  equiv        5 of 6        PASS  exceptions   3 of 3
   PASS  rtl          7 of 7        PASS  routing      6 of 6
   PASS  structure    6 of 6        PASS  antenna      1 of 1
   PASS  crossings    6 of 6        PASS  drc          3 of 3
   PASS  placement    3 of 3        PASS  lvs          11 of 11
   PASS  macros       11 of 11      PASS  power        4 of 4
   PASS  grid         7 of 7        PASS  ir           2 of 2
   PASS  size         2 of 2        PASS  parasitics   3 of 3
   PASS  frozen       7 of 7        PASS  goals        8 of 8
   SIGNOFF OPEN kinross-1.1 (not signed off): 29 passed; open: equiv;
   not applicable: rebuilt, levels, faults, record

   OPEN  equiv  error registers: 504 of 19603 registers' next states are
         undecided: filter.group_block[1].lanes.lane_block[2].lane.partial_high[10], ...
   PASS  rtl    note: not a full proof: 1287 of 60896 compare points rest on
         20000 random cycles
   PASS  mutants note: survivors 22, 23 and 94, as in release 1.0

The figures of both releases are listed below, release 1.0 from run 09.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
setup slack, func, slow (ns)    +0.533          +0.306
hold slack, worst (ns)          +0.027          +0.027
hold slack, func, fast (ns)     +0.080          +0.067
clock latency, mean (ns)        2.534           2.539
clock skew, registers (ns)      0.161           0.161
clock slew (ps)                 93.9            93.9
port skew (ns)                  0.089           0.084
power (mW)                      143.0           143.1
clock power (mW)                21.9            22.0
IR drop (%)                     0.053           0.053
synthesized cells               162,111         161,533
placed cells                    180,498         181,695
cell area (um2)                 2,850,950       2,869,530
utilization (%)                 72.9            73.3
cells added / moved / removed   -               1,372 / 0 / 180
nets rerouted                   -               2,482
router violations               0               0
==============================  ==============  ==============

The worst setup path now ends at the new register
``front.decimator[2].cic.scaled_one_below``, which compares the shifted CIC
value with ``-2^23 - 1`` behind the shift by CIC_SHIFT, at +0.306 ns. The
next paths end at the same flag of channels 0 and 1 (+0.408 and +0.489 ns)
and at ``back.averager.sums[0][54]`` (+0.502 ns), a path of release 1.0,
whose worst was +0.533 ns at ``filter.bank_capture[225]``. What took the
0.03 ns from the averager path was not traced. Sign-off's equivalence
check leaves the products of nine lanes and of the test mixer undecided, as
signoff/pending lists with its cause.

4 Own checks
============

Every own check passed on the ECO database.

.. code-block:: text

   check-floorplan  PASS scan_balance: chains 0 to 14 hold 1297 to 1314 flops, mean 1301.3
                    PASS spare_cells: 630 cells named spare_* (60 sg13g2_sdfrbp_1, 120 nand2,
                         120 nor2, 60 inv, 60 mux2, 60 buf2, 150 tielo), left out of the scan checks
                    PASS spare_flops: 60 spare flops, 0 on a chain, 0 on a clock
   check_clocks     func slow  sample_clk 19526 sinks 2.267 to 2.632 ns  skew 0.365  PASS
                    func typ   sample_clk 19526 sinks 1.457 to 1.695 ns  skew 0.239  PASS
                    func fast  sample_clk 19526 sinks 1.000 to 1.191 ns  skew 0.191  PASS
                    shift slow, typ and fast: the same figures, PASS; 55 new sinks listed,
                    2.496 to 2.576 ns at slow with every sink of their leaves
   scan             SCAN PASS: 16 chains, each shifted 256 cycles beyond its length;
                    the damaged chain 7 was caught
   prove-kept       PROVE_KEPT PASS: 546 of 546 registers equal (12 x 18 products over
                    2^30 input values, mixer products over 2^25, one by the solver)
   prove-kept-fails PROVE_KEPT: the changed gate was caught
   check-route      PASS router: 0 violations; slow setup 0.410, hold 0.110 ns
   check-views      3 models, 3498 arcs compared, 0 failed; the moved arc was caught
   compare-views    LEF size 4464.96 BY 1130.22 against 4464.96 BY 1130.22
                    LEF pins 303 against 303, 0 added, 0 removed
                    pin order 301 rows against 301, 0 differ
                    compare-views: PASS, 0 differences
   abutment-flat    every group met at every corner in both modes; models within 0.011 ns

5 Views
=======

The LEF of release 1.1 has release 1.0's outline, pins and pin order
(compare-views above); only the antenna figures of 12 pins changed. The
models of release 1.1 are timed on SPEF extracted as sign-off defines its
corners, so part of every difference below comes from the extraction and
not from the ECO. The largest arcs of each kind at the slow corner are
listed below, from the routed timing that the views check compares with the
models.

==================  ===========  ===========
Arc (slow, ns)      Release 1.0  Release 1.1
==================  ===========  ===========
setup, largest      1.905        1.921
hold, largest       2.017        2.001
clock to output     5.858        5.851
minimum period      7.467        7.696
clock tree, latest  2.598        2.579
==================  ===========  ===========

The minimum period grows by 0.23 ns with the new path of section 3, and the
setup and hold arcs of config_req, config_addr[0], [1] and [3] and
config_wdata[22] moved by up to 0.42 ns after their nets were wired again.
Both lie far inside the budgets (8 ns, and 16 ns for the register port).
At the typical corner the arcs grow by about 5% because release 1.0's
typical view was extracted at 0.90 of nominal.

6 CIC window case
=================

The patch's bench run ``test=cic_window`` was run once by itself on release
1.0's RTL and once on release 1.1's, each through sign-off's bench check
with a copy of the patched copy's design description whose RTL list and
plusargs were changed to that run alone.

.. code-block:: text

   release 1.0 RTL  FAIL  bench  0 of 1: BENCH FAIL: cic_window: point 0 (cycle 1426):
                          expected data 0x32d7e9003efffffe tag 0x40,
                          seen data 0x3e80659e3fb1d4c3 tag 0x40
   release 1.1 RTL  PASS  bench  5 of 5

On release 1.1's synthesized and final netlists the same segment runs inside
``test=rounding``, which passed in sign-off's gate simulation of both
(``synth/test=rounding`` and ``final/test=rounding``).

After this run, nine mutations of the new logic were applied by hand, each
run on ``test=rounding`` and ``test=traffic_resets``. Six were caught. A
write of 1 to CIC_CLIPPED that also cleared FIR1_CLIPPED survived and gained
the case ``clip_clears`` (commit 1e386de), which catches it. The other two
cannot be seen at the ports, as the specification's verification section
shows: without the ``running`` term of the CIC event, because no CIC output
exists before the restart (the case ``clip_armed`` checks that outcome),
and without that of a lane group's FIR events, because only an output in the
cycle in which RUNNING falls would differ. Run 10's bench ran before the two
new cases.

7 Extra DRC rule sets
=====================

``make drc-extra`` ran sign-off's DRC check once on release 1.1's GDS
(the layout of run 10) with the kit's extra rule sets switched on
(``decks.extra_rules = true``, four jobs), in the background from 10:19.
Sign-off splits them into six parts. Parts 1 to 5 ended without an error
(98 rules, 12 to 48 minutes each):

.. code-block:: text

   extra1  Number of DRC errors for maximum rule set: 0   745 s
   extra2  Number of DRC errors for maximum rule set: 0  1962 s
   extra3  Number of DRC errors for maximum rule set: 0  1879 s
   extra4  Number of DRC errors for maximum rule set: 0  2899 s
   extra5  Number of DRC errors for maximum rule set: 0  1021 s

Part 0, the largest (181 rules), had not ended after 111 minutes. The run
was then stopped, without a verdict, to leave the memory to the release run
beside it, whose first attempt the system had stopped for lack of memory
while all six parts ran.

8 Not checked
=============

The equivalence of the kept products rests on the own proof, not on
sign-off. The proof covers the endpoints that the ECO listed, 546 in all,
which hold sign-off's 504 undecided registers. The clock gates' own clock
pins are not held to the insertion window, as in release 1.0, and the
models are written in the functional mode only. The kit's density rules
were not run.
