.. ==========================================================================
.. 24_release_1_5.rst
.. Release run of release 1.5 from a clean checkout
.. ==========================================================================

==========================================
Run 24: release 1.5, release run
==========================================

1 Run
=====

A clean clone of commit a202791, with an empty build folder and the locked
limits beside it, built release 1.5 with ``make final`` on eight jobs in
706 s, beside run 22's sign-off run and run 23's checks. Its final DEF equals the
main build's byte for byte (SHA-256 4b392d7b..., committed as
flow/releases/1.5.sha256). The clone was then moved to commit 55be2fd, which
adds release 1.5's recorded sign-off figures and changes no input of the
build (``make -q final`` found nothing to do), and ran ``make signoff
SIGNOFF_FLAGS=--release`` with no other run on the machine.

2 Sign-off
==========

The whole sign-off command passed under the release bars in 88 minutes:

.. code-block:: text

   PASS  lock, design 14 of 14, size, placement, structure, grid, antenna,
         crossings, bench 16 of 16, equiv 6 of 6, parasitics, electrical 19
         of 19, slack 42 of 42, corners 12 of 12, frozen 4 of 4, macros 11 of
         11, coverage, exceptions, constrained 19 of 19, clocks 16 of 16, sdc
         21 of 21, rtl 7 of 7, lvs, power, drc, ir, routing, gatesim 24 of 24,
         mutants, goals 7 of 7, faults 2 of 2, record 19 of 19
   SIGNOFF PASS kinross-1.5: 32 passed; not applicable: rebuilt, levels

   figures: setup_slack_ns=0.515059 hold_slack_ns=0.036661 power_mw=115.45
            clock_latency_ns=2.584 clock_skew_ns=0.155 wire_length_um=7.9212e+06
   lock     0 of 1 locked files are missing or changed
   equiv    19617 of 19617 registers' next states proved equal to the synthesised netlist
   frozen   ports, pins, pin_order, outline: 0 changes
   mutants  96.667 % (29 of 30), control 95 % (19 of 20); survivors 23 and 94
   coverage lines 100 % (1357 of 1357), branches 99.451 % (543 of 546)
   ir       VDD 0.055417 %, VSS 0.0555 % (at most 3)
   drc      ran 590 KLayout rules
   faults   release 1.4's register port and point control each fail the bench

3 Own checks
============

Every own check then passed, and ``make signoff`` ended with success after
7,586 s (2 h 6 min) in all:

.. code-block:: text

   check-floorplan      check_floorplan: 0 check(s) failed on build/kinross_1_5/3_place.odb
   check_clocks         check_clocks: every mode and corner passed
                        sample_clk 2.299 to 2.651 ns, config_clk 2.538 to 2.578 ns (slow)
   report-resets        report-resets: every mode and corner passed
   scan                 SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   views, check-views   check_views: 3 models, 3501 arcs compared, 0 failed
   check-views-fails    VIEWS: the moved arc was caught, and no other, as it must be
   compare-views        compare-views: PASS, 0 differences
   abutment             abutment slow, typ and fast: PASS
   abutment-flat        abutment_table: 0 groups with the models optimistic beyond the limit
   equivalence-routed   the routed netlist proved equal to the RTL in 207 s
   signoff 1.5: the sign-off command and every own check passed

4 CI
====

``.ci/run`` ran in a clean clone of commit b5af936, with an empty home
folder and the locked limits beside it, while the release run's own checks
ran for its first 35 minutes:

.. code-block:: text

   13 passed, 0 failed                                    (3,175 s)
   bench-signoff   bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (1,325 s)
   final           same DEF as the main build (SHA-256 4b392d7b...)

The bench's runs took 118 s of simulation there, 46.7 s in the drops run
and 49.2 s in the long_point run, and the mutant check, which runs the bench
on each mutant, took 22 minutes.

5 Not run
=========

The kit's extra DRC rule sets were not run on this GDS (run 23 gives the
reason). Release 1.4's release run of a commit with the make file's fix,
and the rebuilds of releases 1.0 to 1.4, did not run in this clone.
