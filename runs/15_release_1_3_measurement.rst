.. ==========================================================================
.. 15_release_1_3_measurement.rst
.. Release 1.2's extra DRC and power table, release 1.3's measures
.. ==========================================================================

==========================================================
Run 15: release 1.2 measured, release 1.3's RTL and leaves
==========================================================

1 Run
=====

Release 1.3 saves power with release 1.2's function, clock, outline and
pins. This run measured release 1.2 before any change, ran the kit's extra
DRC rule sets on release 1.2's GDS (no marker), and checked release 1.3's
RTL and its flow measures short of a layout of its own. Nothing here is a layout of
release 1.3, and no sign-off run of release 1.3 has been made.

2 Extra DRC rule sets on release 1.2's GDS
==========================================

``make drc-extra`` ran on release 1.2's release GDS (the GDS of run 14's
release build, in its clean clone) with the kit's extra rule sets switched
on, the time-outs raised eight times and one job (``THREADS=1``), from
19:12 to 01:11 UTC, beside no sign-off run. A sampler read the memory of
its processes every 20 s, and the make call ran under ``/usr/bin/time``.
Sign-off's DRC check passed with no marker in 21,526 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 21526 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The check ran in the parts below, one after the other. Memory is the peak
of the largest process as sampled, and in brackets that of all the run's
processes together. ``/usr/bin/time`` read a largest resident size of
17.9 GB.

=====================================  =====  =======  ========  ==============
Part                                   Rules  Markers  Time (s)  Memory (GB)
=====================================  =====  =======  ========  ==============
GDS against the database               2      0        about     6.4 (6.4)
                                                       370
maximal deck (main and extra rules),   272    0        18,584    16.2 (20.4)
flat, one thread
main rules, well tables                9      0        575       4.2 (6.8)
main rules, front-end tables           41     0        971       7.7 (11.9)
main rules, back-end tables            540    0        975       5.2 (9.5)
=====================================  =====  =======  ========  ==============

The maximal deck held 11.8 GB through one flat check for over two hours.
The whole make call took 5 h 59 min. No marker was found, so nothing is
carried into release 1.3's layout from it. The density rules were not run,
since the block carries no fill.

3 Power of release 1.2 by unit and cell class
=============================================

``make power-table`` read the power report and the workload's activity of
run 14's sign-off run (the release layout of commit 3364886) with its routed
netlist. The classes add to the report's 143.947 mW within 0.0000%. By unit:

======================  ==========  =========
Unit                    Total (mW)  Share (%)
======================  ==========  =========
front end                   37.961       26.4
lane groups (four)          58.004       40.3
clock tree                  22.724       15.8
back end                     7.633        5.3
SRAM macros                  6.681        4.6
CIC buffer and history       4.978        3.5
coefficient banks            3.208        2.2
sequencer                    1.532        1.1
the rest                     1.226        0.9
total                      143.947      100.0
======================  ==========  =========

By cell class, with the clock pin share of each register estimated from its
Liberty clock pin tables at the workload's pin duties:

=========================================  ======  ==========
Class                                       Cells  Total (mW)
=========================================  ======  ==========
registers on the root clock, clock pins     9,613      37.917
registers on the root clock, data, output              27.315
registers behind gates, clock pins          9,992       3.838
registers behind gates, data, output                    9.405
clock tree buffers and inverters            3,241      22.724
clock gates                                    52       0.172
combinational, MAC lanes                   68,524      24.314
combinational, CIC decimators              32,664       5.035
combinational, NCO and mixers              10,246       3.846
combinational, the rest                    48,349       2.702
SRAM macros                                     7       6.681
=========================================  ======  ==========

The largest register groups and their toggles per sample_clk cycle:

==========================================  =====  =====  ==========  ===============  =======
Register group                               Bits  Clock  Total (mW)  Clock pins (mW)  Toggles
==========================================  =====  =====  ==========  ===============  =======
lane accumulators                           3,840  gated       8.326            2.317   0.0343
CIC integrators, bits 0..38                   780  root        7.469            2.646   0.3621
lane products                                 672  root        6.644            2.603   0.2824
CIC integrators, bits 39..83                  900  root        4.566            3.215   0.0813
lane partial products (low, high)             960  root        8.592            3.791   0.274
NCO stage vectors                             406  root        3.887            1.536   0.3191
lane samples                                  384  root        3.847            1.419   0.2999
CIC buffer entries                            384  root        1.551            1.448   0.0080
lane FIR1 results                             384  root        1.433            1.387   0.0050
lane FIR2 results                             384  root        1.374            1.346   0.0022
output pacer entries                          384  root        1.362            1.346   0.0022
CIC combs, bits 0..38 (output, delay)       1,560  gated       2.548            0.569   0.041
CIC combs, bits 39..83 (output, delay)      1,800  gated       1.866            0.666   0.012
point queue (first output, length)            396  root        1.988            1.985   0.0000
==========================================  =====  =====  ==========  ===============  =======

The lane logic splits by output cones into the multiplier (13.493 mW),
the 80 accumulator adders (6.979 mW, 0.087 mW each), rounding (2.084 mW),
operand select (0.881 mW) and the product adder (0.643 mW). In the CIC,
the integrator adders draw 3.023 mW and the comb subtractors 1.531 mW, of
which 0.710 and 0.643 mW lie in cells that reach only bits 39 to 83.

4 Estimates before coding
=========================

Each measure was estimated from the tables above before it was written.

====================================  ==============================================  =============
Measure                               Basis                                           Estimate (mW)
====================================  ==============================================  =============
CIC slices                            registers above bit 38 (6.43) and their only    7.3
                                      logic (1.39), less the last comb's sign loads
                                      and 72 new gates (0.5)
accumulator operand isolation         four of five adders (5.6) and the idle          10
                                      accumulators' moving inputs (4.8 of 6.0)
clock gates on rarely loaded groups   clock pins of the five groups (7.5), less the   7
                                      gates and the load cycles
leaf sizes and power recovery         the layout tool's report on release 1.2's       4
                                      routed database (section 6)
total                                                                                 28
====================================  ==============================================  =============

The total would take the workload from 143.9 mW to about 116 mW, against the
goal of 125 mW and the aim of 120 mW. The clock tree below the new gates
stops with their registers, which the estimate leaves out.

5 Release 1.3's RTL
===================

Three RTL changes carry the measures: the CIC slices (commit a598e34), the
accumulator operand isolation (a4b4baa) and the clock gates (feb2197),
described in the specification's section 17. Each was checked as below on
the RTL, before any layout.

=================================  ===================================================
Check                              Result
=================================  ===================================================
locked bench, 12 runs, Verilator   every run BENCH PASS (own build with the bench's
                                   flags, not a sign-off run)
unit benches                       front end, control, back end, filter engine PASS
CIC slice proof                    PASS in 35 s: decode for every R from 8 to 4,096,
                                   working bits equal to release 1.2's, sign extension
                                   exact; six wrong variants give counterexamples
slice threshold runs               r8 to r513 pass; slice 1 from R = 17 fails at r9
column, four-state, model test     PASS
synthesized netlist against RTL    equivalent, in 26 s
synthesis                          164,262 cells and 3,085,021 um2 (release 1.2:
                                   163,343 and 3,094,191); 19,617 registers (+12,
                                   the slice enables); 152 clock gates (+100)
=================================  ===================================================

Once the extra DRC run had ended, sign-off's bench, mutant and coverage
checks ran on release 1.3's RTL (``make bench-signoff`` on commit 3ba74ed,
the six runs at the slice thresholds included as a second bench), in 9.5
minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 160 s
         note: lines: 100.0% by the design's own bench alone, which is what binds at a release
         note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 569 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 21 (all): rtl/register_port.sv:65: port.start stuck at 1 ...
         note: survivor 23 (all): rtl/sram_512x64.sv:21: '~write' stuck at 1 ...
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
         note: survivor 94 (control): rtl/lane_group.sv:126: bit 0 of a constant inverted ...

The three survivors are the register port's held fields, the history SRAM's
write-through and group 1's ``sum_valid`` under clear, which the
specification's section 15.2 treats and release 1.2 also left. The draw
reached the new logic five times: an integrator slice gate's enable
inverted (caught by ``test=ratio4096``), a pacer entry gate's and a point
queue slot gate's enables (caught by ``test=strobes`` and ``test=chain``),
and the restart term of a slice gate stuck at 0, which changes no output
and was set aside by rule. The mutation score rose from 90.0% to 93.3%,
with release 1.2's 95.0% in control logic, and coverage stayed at 100% of
lines and 99.4% of branches.

6 Leaf sizes and power recovery on release 1.2's routed database
================================================================

The clock balance stage's two new steps (commit 2779dab) ran on release
1.2's routed database (5_2_drt of the release build) in a folder of their
own. Power is the layout tool's report with run 14's workload activity on
each stage's database and release 1.2's typical extraction. That report
reads 125.48 mW for the release layout where sign-off reads 143.95 mW, so
only the differences count.

===================================  ==========  ===========  ==========
Variant                              Power (mW)  Setup (ns)   Hold (ns)
===================================  ==========  ===========  ==========
release 1.2's own clock balance      125.483     +0.650       +0.100
leaves sized down                    122.169     +0.640       +0.110
leaves, recovery to 0.70 ns          121.780     +0.650       +0.110
leaves, recovery to 0.40 ns          121.846     +0.530       +0.110
===================================  ==========  ===========  ==========

Setup is at the slow corner and hold at the fast one, on the extracted
wires of the stage. Of the 1,264 register leaves, 1,239 went down one size
within the band of 2.50 to 2.62 ns, and the leaves then lay at 2.523 to
2.616 ns. The recovery margin of 0.70 ns was kept, as it saved more and
left setup where it was.

7 Risks found before layout
===========================

A reading of the three RTL changes against release 1.2's found no change
of function, and the items below, which the first layout must answer.

* Each CIC stage's adder is now a 39-bit base and three 15-bit slices in
  series through their held carries. On the synthesized netlists with ideal
  clocks and no wires, the worst comb path lost 0.47 ns (2.428 to 1.954 ns
  of slack) and the worst integrator path 0.14 ns. Routed, release 1.2's
  combs had +1.183 ns, so release 1.3's are expected at about +0.35 to
  +0.7 ns, near the setup aim of +0.471 ns. One 84-bit adder a stage, with
  the slices that are off held at zero, was tried as well: its combs read
  1.809 ns, as the slice enables' fanout then starts the comb path, and
  the chained slices were kept.
* The accumulate enables now also gate four lanes times 48 operand bits. At
  synthesis the enable path into the accumulators has 2.312 ns against
  2.192 ns for the worst accumulator path, which release 1.2 routed at
  +0.747 ns.
* The point queue's slot gates take their enable through the push and
  replace logic to a gate whose clock pin sits early in the tree. With a
  wire load model and ideal clocks it reads -0.391 ns, the only gate
  enable below zero, where release 1.2 loaded the same condition into its
  registers with +1.721 ns routed.
* Power-only logic (the slice gate enables, the carry, borrow and sign
  holds, the operand mask and the FIR2 result gate) gives mutants that no
  port can tell apart from the design. Sign-off sets such a mutant aside
  only where its proof ends within about a minute. The late-threshold
  mutants of the slice decode are caught only by the runs at the slice
  thresholds, which a run under the release bars does not count. Release
  1.2 left 3 survivors of 30 against a bar of 26.

8 Not run
=========

No layout of release 1.3 had been judged when this record was written,
and no sign-off run of it beyond the bench, mutant and coverage checks. The power run of release 1.2 that the
table rests on is run 14's own; a power run of its own (``--only power``
with its own folder) is still to be made, and must give the same report.
