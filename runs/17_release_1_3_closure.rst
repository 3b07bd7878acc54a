.. ==========================================================================
.. 17_release_1_3_closure.rst
.. Release 1.3's setup, hold and SRAM clock slew closed at their causes
.. ==========================================================================

=========================================
Run 17: release 1.3, closure and power
=========================================

1 Run
=====

Run 16's layout missed the setup aim (+0.433 ns against release 1.2's
+0.471 ns) and failed one SRAM clock pin's slew. Each miss was traced on
that routed database with sign-off's parasitics, the flow was changed at
each cause (commit 3ee8a82), and release 1.3 was built again with ``make
final`` on eight threads in 5.3 minutes. Two intermediate layouts, with the
first three changes below and then with the SRAM chain step sized with its
launch, were read by sign-off's slack, electrical and clock checks in
folders of their own; they are named 17a and 17b below. The final layout,
17c, is the one that every figure below comes from unless another is named.

.. image:: pictures/route_17.png
   :width: 100%

2 Causes and changes
====================

Setup. The worst paths of run 16 ran from the coefficient SRAMs' outputs to
the bank capture registers (+0.433 ns, ``filter.coefficient_a_low`` A_DOUT[1]
to ``filter.bank_capture[1]``). Those registers stood at x = 2.70 to
2.73 mm, 1.5 to 2.1 mm east of their SRAM (x = 0.61 to 1.39 mm): global
placement had pulled them towards the coefficient generator that reads
them, which it had put at x = 3.1 to 3.3 mm (1.45 to 1.68 mm in release
1.2), so that three buffers and 1.37 ns of wire followed the SRAM's 5.57 ns
clock to output. In release 1.2 the same
registers had stood 0.45 mm from the SRAM. The specification has the
capture registers abut the DOUT pins, but the flow had never placed them.
Now every register whose D pin is the only load of an SRAM output is placed
under that pin, on the two rows beyond the halo, and held through global
placement (``flow/macro_capture.tcl``): 50 registers at each coefficient
SRAM and 48 at each history SRAM, 296 in all. The result FIFO's outputs go
to logic and keep their places.

SRAM clock slew. ``filter.coefficient_a_high`` A_CLK read 0.685 ns against
0.595 ns. Its chain was one buffer beside a tree net 0.76 mm away, whose
arrival (1.95 ns) left 0.38 ns to the aim; the clock balance stage, which
only sized chain cells, took the weakest size (buf_1) to delay the pin, and
buf_1 on that wire gave the slew. Sized on sign-off's parasitics, the same
launch read 2.396, 2.238 and 2.182 ns at the pin as buf_1, buf_2 and buf_4
(aim 2.325 ns), so no size could hit the aim. Chain sizes now keep the
chain's slew within ``CTS_SRAM_SLEW`` (0.25 ns at the slow corner) at every
stage, and the clock balance stage puts a step buffer at a pin left early
by more than ``ECO_SRAM_STEP`` (0.04 ns), with the launch sized again for
it, inside its incremental route.

SRAM lead. Between global route and the routed block the chains of runs 14
and 16 came 0.03 to 0.04 ns later against the registers than estimated
(run 16: registers +0.17 ns, the high coefficient halves +0.20 ns), which
took two pins below the clock check's window (leads of 0.183 and 0.168 ns
against 0.2). Since the routed stage can delay a pin but not hasten it, the
estimate now aims at a lead of 0.29 ns for the routed 0.25 ns.

Hold. Layout 17b read +0.049 ns of hold, on ``config_rst_n`` to both stages
of its synchronizer (removal, shift mode, fast corner), against the aim of
+0.057 ns: the config tree had grown to seven levels and clocked the
synchronizer 0.047 ns after the port's reference register. That check is
read in shift mode alone, and every repair of the flow loads the func
constraints, which drop it, so no repair had seen it. A delay cell
(sg13g2_dlygate4sd1_1) now stands before the two pins; the recovery side of
those pins has the whole period. The path reads +0.118 ns on layout 17c.

Setup margin. The clock balance stage's own setup view read +0.424 ns where
sign-off read +0.433 ns in run 16, so its repair margin is now 0.50 ns.

3 Sign-off's checks on the layouts
==================================

==========  ================  ================  ================  ==========  ======
Layout      Setup, slow (ns)  Hold, fast (ns)   SRAM clock slew   Electrical  Clocks
==========  ================  ================  ================  ==========  ======
run 16      +0.433            +0.076            0.685 ns, FAIL    17 of 19    16/16
17a         not read (stopped for 17b)
17b         +0.524            +0.049            within limits     19 of 19    16/16
17c         +0.529            +0.064            within limits     19 of 19    16/16
==========  ================  ================  ================  ==========  ======

Layout 17c, ``--only slack,electrical,clocks`` with its own folder:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.528948 hold_slack_ns=0.064145 clock_latency_ns=2.5687
            clock_skew_ns=0.1325 port_skew_ns=0.0674 clock_slew_ps=125.7

   setup/func/slow  0.5289 ns, group_block[3].lane_block[3].sample[15] to partial_high[28]
   hold/shift/fast  0.0641 ns, scan_in[13] to back.pacer.entry_block[2].value[76]
   slew/func/slow   worst filter.coefficient_b_low.memory/A_DIN[47] 0.4487 ns (at most 0.5952)

Both aims are met: setup +0.529 ns against +0.471 ns, hold +0.064 ns
against +0.057 ns. The SRAM read paths no longer lead: the first is a
history SRAM's at +0.675 ns, and the bank capture registers read +1.97 ns
(+0.433 ns in run 16). Release 1.2's worst path class, into the lane
groups' coefficient registers (+0.471 ns in release 1.2, +0.457 ns in run
16), reads +0.71 ns at its worst, group 1's coefficient[9] (sign-off's
parasitics of the whole run below, read in the layout tool's timer). The clock balance stage's log put the SRAM
leads at 0.240 to 0.298 ns; the clock check below reads 0.238 to 0.294 ns.
The paths into the CIC scale and flag registers, which the CIC slices were
feared to lengthen (design review, finding 26), read +0.939 ns from
CIC_SHIFT on the same parasitics, against +0.893 ns in release 1.2's
layout.

4 Power
=======

``--only power`` on layout 17c, in a folder of its own:

.. code-block:: text

   PASS  power  power_mw=115.36 on the run test=workload, mode func, corner typ_1p20V_25C
         internal 81.25, switching 34.08, leakage 0.04, clock 15.42,
         sequential 62.61, combinational 30.65, macro 6.68 (mW)

To split the saving by measure, the same layout was also built without the
flow's power steps (``ECO_CLOCK_POWER=0 ECO_POWER_RECOVER=0`` from the
routed stage on, its own build folder) and read in the same way: 118.48 mW.
``make power-table`` then ran on the three power reports (release 1.2's
from run 14's clone, both of 17c's) and ``make power-compare`` on the three
tables. By unit (mW):

======================  ===========  ==========  =========================  ===========
Unit                    Release 1.2  17c         17c, no flow power steps   Change
======================  ===========  ==========  =========================  ===========
front end                    37.961      30.462                     30.699       -7.499
lane group 0                 14.295      12.356                     12.424       -1.939
lane group 1                 14.318      12.433                     12.539       -1.885
lane group 2                 14.760      12.163                     12.282       -2.597
lane group 3                 14.630      12.324                     12.410       -2.306
sequencer                     1.532       1.525                      1.534       -0.007
CIC buffer and history        4.978       3.547                      3.575       -1.431
FIR1 coefficient table        0.030       0.032                      0.032       +0.002
coefficient banks             3.208       3.160                      3.192       -0.048
coefficient generator         0.508       0.498                      0.503       -0.009
back end                      7.633       4.251                      4.303       -3.383
register file and port        0.503       0.503                      0.506       -0.001
clock gates                   0.172       0.362                      0.362       +0.191
top                           0.014       0.013                      0.013       -0.001
clock tree                   22.724      15.054                     17.432       -7.670
SRAM macros                   6.681       6.677                      6.677       -0.003
total                       143.947     115.360                    118.484      -28.587
======================  ===========  ==========  =========================  ===========

By cell class, the rows that moved by more than 0.1 mW (mW):

========================================================  ===========  ==========  ==========  ===========
Class                                                     Release 1.2  17c         17c, plain  Change
========================================================  ===========  ==========  ==========  ===========
registers, root clock: clock pins                              37.917      27.099      27.276      -10.818
registers, root clock: data and output                         27.315      26.042      26.219       -1.273
registers, gated clock: clock pins                              3.838       3.340       3.362       -0.497
registers, gated clock: data and output                         9.405       6.131       6.150       -3.274
clock tree buffers and inverters                               22.724      15.054      17.432       -7.670
clock gates                                                     0.172       0.362       0.362       +0.191
combinational, lane groups (four): MAC lanes                   24.314      20.348      20.543       -3.966
combinational, front end: CIC decimators (four)                 5.035       3.569       3.616       -1.466
combinational, front end: NCO                                   2.159       2.501       2.557       +0.342
========================================================  ===========  ==========  ==========  ===========

Each RTL measure is read from its own cells in release 1.2's layout and in
17c without the flow's power steps; the clock tree below the root and the
new gates, which the CIC slices and the group gates share, has its own row;
the flow's steps are the difference between the two layouts of 17c:

===========================================  =============  ===========  ==========  ===========
Measure                                      Estimate (mW)  Before (mW)  After (mW)  Saving (mW)
===========================================  =============  ===========  ==========  ===========
CIC width follows the ratio                            7.3       22.349      14.834        7.515
accumulator operand isolation                         10.0       15.305       8.289        7.015
clock gates on rarely loading groups                   7.0        7.879       1.416        6.463
clock tree below the root and the new gates                      22.724      17.432        5.292
everything else                                                  75.690      76.512       -0.822
leaf sizes and power recovery                          4.0      118.484     115.360        3.124
total                                                 28.3      143.947     115.360       28.587
===========================================  =============  ===========  ==========  ===========

The CIC slices came within 0.3 mW of their estimate and the clock gates
within 0.6 mW. Operand isolation saved 7.0 mW against 10: the lanes'
accumulator adders fell from 6.98 to 3.32 mW (3.7 of the 5.6 mW estimated
for the four idle adders of each lane) and the accumulators' registers
saved 3.3 mW of the 4.8 estimated; why the adders kept the rest was not
traced. The leaf sizes and power recovery saved 3.1 mW against 4. The clock
tree below the new gates, which the estimate left out, saved 5.3 mW and
makes up the difference. "Everything else" grew by 0.8 mW, 0.34 mW of it in
the NCO's logic; the rest is spread over many small rows.

``make power-variants`` then read layout 17c at the slow corner and on the
ratio4096 run, each in a folder of its own, and the same two configurations
(written as that target writes them) read release 1.2's layout in run 14's
clone:

==============================================  ===========  ===========  ===========
Power (mW)                                      Release 1.2  Release 1.3  Saving
==============================================  ===========  ===========  ===========
workload, typical corner (1.20 V, 25 C)         143.95       115.36       28.59
workload, slow corner (1.08 V, 125 C)           117.02       93.71        23.31
ratio4096 run, typical corner                   79.75        65.51        14.24
==============================================  ===========  ===========  ===========

At R = 4,096 every slice is on, and release 1.3 still draws 14.2 mW less:
the saving at R = 8 costs nothing at the largest ratio. The ratio4096 run's
clock tree reads 15.14 mW against 20.72 mW, and its SRAMs are idle
(0.02 mW) in both releases.

5 Own checks on 17c
===================

.. code-block:: text

   check-floorplan   check_floorplan: 0 check(s) failed (spare_flops: 60, scan_balance: 1302 to 1303, 84)
   check_clocks      check_clocks: every mode and corner passed (2.275 to 2.634 ns at slow, SRAM lead 0.238 to 0.294 ns)
   report-resets     report-resets: every mode and corner passed (worst removal 0.118 ns, shift, fast)
   views             kinross_slow.lib, kinross_typ.lib, kinross_fast.lib and the LEF
   check-views       check_views: 3 models, 3498 arcs compared, 0 failed (largest 0.27 %)
   check-views-fails check_views: 1 models, 1166 arcs compared, 1 failed
   compare-views     compare-views: PASS, 0 differences
   abutment          abutment_table: 0 groups with the models optimistic beyond the limit
   scan              SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
                     SCAN: the damaged chain 7 was caught by the trace and the simulation, as it must be
   check-route       PASS router: 0 violations (5_2_drt, 5_3_eco); flow slack slow setup +0.620, fast hold +0.050

The first check-views run failed on config_clk's least period at every
corner (model 7.741 ns, routed 5.321 ns at the slow corner). The model was
right: the routed side had taken each endpoint's worst path and dropped it
when it began at a port, so the register port's path from its acknowledge
to its held write data (arrival 8.24 ns), which lies behind a port's path
to the same register, was never read. The routed paths now start at the
clock's registers (commit 4bb53f6), and the check passes with its failing
form still failing.

6 Whole sign-off run
====================

The whole sign-off command then ran once on layout 17c in the working
checkout (commit 4bb53f6), without the release bars and with ``--record``,
which wrote release 1.3's 17 figures into runs/signoff.csv for the release
run to compare:

.. code-block:: text

   PASS  lock, design 14 of 14, size, antenna, structure, bench 16 of 16,
         placement, grid, coverage, crossings, electrical 19 of 19,
         parasitics, corners 12 of 12, slack 42 of 42, frozen 4 of 4,
         equiv 6 of 6, exceptions, clocks 16 of 16, constrained 19 of 19,
         sdc 21 of 21, macros 11 of 11, power, lvs 11 of 11, routing, ir,
         gatesim 24 of 24, mutants, rtl 7 of 7, drc 3 of 3, goals 7 of 7
   N/A   rebuilt, levels, faults; record (17 figures written, not compared)
   SIGNOFF PASS kinross-1.3: 30 passed; not applicable: rebuilt, levels, faults, record

   figures: setup_slack_ns=0.52895 hold_slack_ns=0.064145 power_mw=115.36
            synth_cells=1.6426e+05 cell_area_um2=2.8856e+06 wire_length_um=7.9544e+06

It took 43 minutes on eight threads. ``make equivalence-routed`` proved the
routed netlist equal to the RTL in 163 s.

7 Not run
=========

Layout 17a was not read by sign-off (its run was stopped when 17b was
ready). The release run and the kit's extra DRC rule sets on release 1.3's
GDS are not part of this run.
