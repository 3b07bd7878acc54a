.. ==========================================================================
.. 26_release_1_6.rst
.. Point control mended for LANES = 8, release 1.6
.. ==========================================================================

=============================================================
Run 26: point control mended for LANES = 8, release 1.6
=============================================================

1 Cause and mend
================

Run 25 found that release 1.5 gives no correct result at LANES = 8. Point
control's queue has ``2G + 4`` entries, numbered in ``$clog2(2G + 4)``
bits, and its head tests (head_first, head_length, head_first_next)
compared a slot number with ``SLOT_BITS'(DEPTH)``. At LANES = 8 the count,
8, reads as zero in three bits, so no slot passed the test. The head's
first output and length read as zero while head_due was registered from
the entry just loaded, and no point started its sum at its own first
output. With 6, 10, 12 and 14 entries (LANES = 4, 12, 16 and 20) the count
fits.

Commit fc5cc11 compares in ``SLOT_BITS + 1`` bits. Every other explicit
cast and compare of a count derived from LANES was read at LANES = 4 to 20
(point control, output pacer, lane sequencer, lane group, coefficient
generator, register file, CIC buffer), and each fits its width. A lint run
(Verilator ``-Wall``) at every LANES value reported the three constant
compares of point control at LANES = 8 before the mend and none after. Two
constant compares at LANES = 4 stay, both true by design: the lane
sequencer's pause start at step 0, and the coefficient generator's high
fields, of which LANES = 4 has none.

2 Tests
=======

The testbench takes LANES from a parameter of its top (commit d705804).
Sign-off's design check refuses a bench that overrides the design's
parameters (``fail bench/parameters: 1 overrides of the design's
parameters``, seen on a trial copy), so the committed bench instantiates
the design without one, and ``make bench-lanes-8`` runs a copy whose
instance passes LANES on. Its twelve runs at LANES = 8 check every result
against cases that the model writes for that value. Its failing form plants
release 1.5's point control:

.. code-block:: text

   LANES_8 PASS: 12 runs (10 s), left out: none
   lanes_8: workload failed (exit 1): BENCH FAIL: workload_continuous: point 0: no result by cycle 43746
   lanes_8: chain failed (exit 1): BENCH FAIL: chain_results: point 0 (cycle 278): expected data
            0xbf322fd8bf7ddbc6 tag 0x40, seen data 0x000000003f800000 tag 0x40
   ...
   LANES_8: release 1.5's point control failed workload registers chain resets traffic_resets
            strobes swap drops ratio4096 long_point rounding, as it must (4 s)

At LANES = 16 the case script writes the 37 case files byte for byte, and
sign-off's design and bench items passed on the new bench (14 of 14, 16 of
16) with the same figures.

``make lane-timing`` now runs the drop grid at LANES = 8 and 21 swap trials
per configuration at every LANES value, and passed in 41 s:

.. code-block:: text

   LANES = 8: 37350 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 41] (longer L2);
              9390 drops at rule + [0 to 0] and + [0 to 4]; 567 swap trials, 352 earlier writes
              kept the bank, 215 later ones came after the swap
   LANE_TIMING CHECK PASS

The other LANES values gave run 25's figures. Over all five values 1,750
writes at the edge ending ``t - 1`` kept the bank and 1,085 at the edge
ending ``t`` came after the swap.

3 Layout
========

At LANES = 16 the mend changes no function, and synthesis gave release
1.5's netlist byte for byte (SHA-256 289e8095...). ``make final`` on eight
threads then gave every stage's DEF equal to release 1.5's, the final one
with SHA-256 4b392d7b... (flow/releases/1.6.sha256), in 7 min 51 s, and
its GDS equal but for the time stamps of its library and structure
records. No layout stage needed work, and the picture is run 23's layout.

.. image:: pictures/route_26.png
   :width: 100%

``make equivalence-routed`` proved the routed netlist, spares included,
equal to the mended RTL in 102 s. ``make rebuild-1.5`` built release 1.5
at commit 62a1c23 and matched run 24's DEF byte for byte in 7 min 12 s.

4 Release run
=============

A clean clone of commit 3dcc99b, with the locked limits beside it and an
empty home folder, built release 1.6 with ``make final`` in 496 s and gave
the same final DEF. Its ``make signoff SIGNOFF_FLAGS=--release`` failed on
sign-off's faults item alone, because the patch that plants release 1.4's
point control no longer applied to the mended file:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 162 s
         error point_control_release_1_4: patch exited with 1: 1 out of 4 hunks FAILED
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kinross-1.6 (not signed off): 31 passed; failed: faults

Every other item passed, and the figures equalled release 1.5's. The run
was stopped in its own checks. Commit 08076cb takes the patch against the
mended file (it gives release 1.4's point control exactly), and sign-off's
faults item then passed 2 of 2 on the main build in 256 s. The clone,
moved to 08076cb, which changes no input of the build (``make -q final``
found nothing to do), ran ``make signoff SIGNOFF_FLAGS=--release`` again.

The whole sign-off command passed under the release bars in 70 minutes
(``make signoff`` 1:10:26 in all, largest process 15.6 GB), with CI
beside it for its first 22 minutes:

.. code-block:: text

   PASS  lock, design 14 of 14, size, placement, structure, grid, antenna,
         crossings, equiv 6 of 6, macros 11 of 11, bench 16 of 16,
         parasitics, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         coverage, frozen 4 of 4, constrained 19 of 19, exceptions, clocks 16
         of 16, sdc 21 of 21, lvs, drc, power, routing, rtl 7 of 7, gatesim
         24 of 24, ir, mutants, goals 7 of 7, faults 2 of 2, record 19 of 19
   SIGNOFF PASS kinross-1.6: 32 passed; not applicable: rebuilt, levels

   figures: setup_slack_ns=0.51506 hold_slack_ns=0.036661 power_mw=115.45
            wire_length_um=7.9212e+06 synth_cells=1.6404e+05
   equiv    19617 of 19617 registers' next states proved equal to the synthesised netlist
   frozen   ports, pins, pin_order, outline: 0 changes
   mutants  96.667 % (29 of 30), control 95 % (19 of 20); survivors 23 and 94
   coverage lines 100 % (1357 of 1357), branches 99.451 % (543 of 546)
   ir       VDD 0.055417 %, VSS 0.0555 % (at most 3)
   faults   release 1.4's register port and point control each fail the bench

The bench's runs took 53 s in all, over the 40 s mark (a note). Every own
check then passed:

.. code-block:: text

   check-floorplan      check_floorplan: 0 check(s) failed on build/kinross_1_6/3_place.odb
   check_clocks         check_clocks: every mode and corner passed
                        sample_clk 2.299 to 2.651 ns, config_clk 2.538 to 2.578 ns (slow)
   report-resets        report-resets: every mode and corner passed
   scan                 SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   views, check-views   check_views: 3 models, 3501 arcs compared, 0 failed
   check-views-fails    VIEWS: the moved arc was caught, and no other, as it must be
   compare-views        compare-views: PASS, 0 differences
   abutment             abutment slow, typ and fast: PASS
   abutment-flat        abutment_table: 0 groups with the models optimistic beyond the limit
   equivalence-routed   the routed netlist proved equal to the RTL in 93 s
   signoff 1.6: the sign-off command and every own check passed

Against release 1.5's release run (run 24) every figure is the same:

==============================  ============  ============
Figure                          Run 24 (1.5)  Run 26 (1.6)
==============================  ============  ============
setup slack, slow (ns)          +0.515        +0.515
hold slack (ns)                 +0.037        +0.037
power, workload (mW)            115.45        115.45
IR drop, VSS                    0.0555%       0.0555%
mutants, all and control        96.7%, 95.0%  96.7%, 95.0%
lines and branches covered      100%, 99.5%   100%, 99.5%
bench runs (s)                  98            53
==============================  ============  ============

Release 1.6's row in runs/signoff.csv holds release 1.5's 17 figures from
run 24, since its netlist and layout are release 1.5's, and the record item
compared the run's figures with them.

5 CI
====

``.ci/run`` ran in a clean clone of commit 08076cb at /work/ci16, so that
the locked limits lay beside it, with an empty home folder and the release
run's sign-off command beside it. It passed 14 of 14 targets, the new
``bench-lanes-8`` among them, in 21 min 32 s (``/usr/bin/time`` 21:31.56,
largest process 3.7 GB), and its final DEF was the main build's (SHA-256
4b392d7b...):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 849 s
   LANES_8 PASS: 12 runs (7 s), left out: none
   equivalence-routed: the routed netlist proved equal to the RTL in 124 s
   14 passed, 0 failed

6 Not run
=========

The kit's extra DRC rule sets were not run on release 1.6's GDS, which is
release 1.5's but for time stamps and had no marker in run 25. Release
1.1's equivalence item, retried in its rebuild (``make rebuild-1.1``, 792
s), left the same 504 registers undecided in 778 s. The runs at LANES = 8
are not part of sign-off's mutant and coverage checks, and LANES = 4, 12
and 20 have no run of the testbench (only the lane timing measurement).
