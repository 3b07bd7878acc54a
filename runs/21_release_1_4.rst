.. ==========================================================================
.. 21_release_1_4.rst
.. Release run of releases 1.3 and 1.4 from a clean checkout
.. ==========================================================================

==============================================
Run 21: releases 1.3 and 1.4, release run
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
7ada808 with an empty build folder and the locked limits beside it, on
eight jobs, with nothing beside it but a frozen-only check of a scratch
configuration during its first half (run 20). It built release 1.3 from
synthesis to GDS and signed it off, then built release 1.4 by its ECO on
that layout and signed it off, each with the whole sign-off command under
the release bars and every own check, in 2 h 22 min. Release 1.3's final DEF
equals run 18's byte for byte (SHA-256 be293b14...), as the ECO stage
checks before it starts, and release 1.4's final DEF equals run 20's
(SHA-256 005ed7f4...). In the same clone ``make rebuild-1.0``, ``make
rebuild-1.1``, ``make rebuild-1.2`` and ``make release-base-check`` ran
afterwards.

.. image:: pictures/route_20.png
   :width: 100%

2 Release 1.3
=============

Release 1.3 was signed off under the release bars as in run 18, with the
same figures, and every own check passed:

.. code-block:: text

   PASS  lock, design 14 of 14, size, placement, structure, antenna, grid,
         bench 16 of 16, crossings, equiv 6 of 6, frozen 4 of 4, macros 11 of
         11, electrical 19 of 19, parasitics, slack 42 of 42, corners 12 of 12,
         coverage, exceptions, clocks 16 of 16, constrained 19 of 19, sdc 21 of
         21, power, lvs 11 of 11, drc 3 of 3, ir, gatesim 24 of 24, rtl 7 of 7,
         routing, mutants, goals 7 of 7, record 19 of 19
   SIGNOFF PASS kinross-1.3: 31 passed; not applicable: rebuilt, levels, faults

   figures: setup_slack_ns=0.528948 hold_slack_ns=0.064145 power_mw=115.36
   lock     0 of 38 locked files are missing or changed
   record   0 figures are not in runs/signoff.csv
   signoff-release 1.3: the sign-off command and every own check passed

Its sign-off part took 36 minutes and its own checks about 15.

3 Release 1.4
=============

Release 1.4 was then built by its ECO on the layout just signed off and
passed the whole sign-off command under the release bars:

.. code-block:: text

   PASS  lock, design 14 of 14, size, placement, structure, antenna, grid,
         bench 16 of 16, crossings, equiv 6 of 6, frozen 12 of 12, macros 11
         of 11, electrical 19 of 19, parasitics, slack 42 of 42, corners 12 of
         12, coverage, exceptions, clocks 16 of 16, constrained 19 of 19, sdc
         21 of 21, power, lvs 11 of 11, drc 3 of 3, gatesim 24 of 24, routing,
         rtl 7 of 7, mutants, ir, goals 11 of 11, record 19 of 19
   SIGNOFF PASS kinross-1.4: 31 passed; not applicable: rebuilt, levels, faults

   figures: setup_slack_ns=0.528948 hold_slack_ns=0.064176 power_mw=114.64
            wire_length_um=7.9563e+06 nets_rerouted=8 cells_added=0 cells_moved=0
   frozen   base_layers, netlist, ports, pins, pin_order, outline, clock_tree,
            layer/TopMetal1, layer/TopVia1, layer/TopMetal2, layer/TopVia2: 0 changes
            listed: 0 frozen.except names that match no change
   goals    power_mw 114.64 (at most 125); cells_added 0; cells_moved 0;
            nets_rerouted/min 8 (at least 8); nets_rerouted/max 8 (at most 8)
   equiv    19617 of 19617 registers' next states proved equal to the synthesised netlist
   bench    note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   mutants  93.333 % (28 of 30), control 95 % (19 of 20)
   lock     0 of 38 locked files are missing or changed

The worst endpoints of both releases, from the two sign-off reports:

==========================  ================================  ================================
Check                       Release 1.3                       Release 1.4
==========================  ================================  ================================
setup, func, slow           +0.52895 ns, lane_block[3]        +0.52895 ns, the same path
                            sample[15] to partial_high[28]
hold, func, slow            +0.16638 ns, bank_mask[62] to     +0.16433 ns, the same path
                            coefficient_b_low A_BM[62]
hold, func, fast            +0.07345 ns, lane_block[3]        +0.07345 ns, the same path
                            accumulator_block[1].value[4]
hold, shift, fast           +0.06415 ns, scan_in[13] to       +0.06418 ns, the same path
                            pacer entry_block[2].value[76]
==========================  ================================  ================================

The slow corner's hold endpoint, outside the touched cones, moved by
2 ps, within the 5 ps beyond which run 20 traces a move.

4 Own checks
============

Release 1.3's own checks all passed. Release 1.4's passed but for the two
abutment checks, and ``make signoff`` failed at its end:

.. code-block:: text

   check-floorplan      check_floorplan: 0 check(s) failed on build/kinross_1_4/6_final.odb
   check_clocks         check_clocks: every mode and corner passed
   report-resets        report-resets: every mode and corner passed
   scan                 SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   equivalence-routed   eqcheck: equivalent (exit 0) in 169 s
   mask-list            PASS: no base layer and no held layer differs
   mask-list-fails      MASK LIST: the moved cell was caught on the base layers
   abutment             No rule to make target 'build/kinross_1_4/abutment/slow.txt'
   abutment-flat        No rule to make target 'build/kinross_1_4/abutment/slow.txt'
   signoff-release 1.4: failed: abutment abutment-flat
   signoff: failed in release 1.4

The cause was in the make file. Release 1.3's make exports the paths of
its views and of the floorplan check, and release 1.4's make, started from
it, took them from the environment, since the view settings give way to
it. Release 1.4's views, their check against routed timing, the check that
must fail and the view comparison therefore ran on release 1.3's views
again (and passed), and the abutment checks, which look for release 1.4's
views, found none. Commit 4e2026f starts each release's make without those
paths. In the same clone, the six affected checks then ran on release
1.4's final layout, each as the fixed ``make signoff`` runs it, and passed:

.. code-block:: text

   views                release 1.4's views from build/kinross_1_4/6_final.odb and its SPEF
   check-views          check_views: 3 models, 3498 arcs compared, 0 failed (largest 0.27 %)
   check-views-fails    VIEWS: the moved arc was caught, and no other, as it must be
   compare-views        compare-views: build/kinross_1_4/views against tests/cases/views_base
                        compare-views: PASS, 0 differences
   abutment             abutment slow, typ and fast: PASS
   abutment-flat        abutment_table: 0 groups with the models optimistic beyond the limit

Release 1.4's whole release run from a clean checkout of the fixed commit
is still to be made. The fix changes no input of the flow or of sign-off.

5 Rebuilds
==========

In the same clone, after the release run, one after the other:

.. code-block:: text

   make rebuild-1.0            rebuild-1.0: the final layout equals the recorded one byte for byte   (437 s)
   make rebuild-1.1            rebuild-1.1: the final layout equals the recorded one byte for byte   (749 s,
                               release 1.0 and then the ECO, each compared)
   make rebuild-1.2            rebuild-1.2: the final layout equals the recorded one byte for byte   (434 s)
   make release-base-check     start_def: PASS, signoff/kinross_1_0_start.def equals the outline of
                               release 1.0's rebuild (564 rows, 303 pins)
                               views_base: PASS, tests/cases/views_base equals its pin views   (178 s)

6 Not run
=========

The kit's extra DRC rule sets have not run on release 1.4's GDS. On
release 1.3's they took 4 h 42 min on one core (run 19), so they need a
slot of their own, with no sign-off run beside them, which this session did
not leave after the release run.
