.. ==========================================================================
.. 18_release_1_3.rst
.. Release run of release 1.3 from a clean checkout
.. ==========================================================================

================================
Run 18: release 1.3, release run
================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
7408bcc with an empty build folder and the locked limits beside it, on
eight threads and with nothing else beside it but sign-off's equivalence
check of release 1.1 (section 4). It built release 1.3 from synthesis to
GDS, ran the whole sign-off command under the release bars, then every own
check, in 66 minutes. The final DEF equals that of run 17's layout 17c byte
for byte (SHA-256 be293b14...), so run 17's power tables, power variants
and figures hold for this layout. In the same clone ``make rebuild-1.0``,
``make rebuild-1.1``, ``make rebuild-1.2`` and ``make release-base-check``
ran afterwards.

.. image:: pictures/route_17.png
   :width: 100%

2 Sign-off
==========

.. code-block:: text

   PASS  lock, design 14 of 14, size, structure, placement, bench 16 of 16,
         grid, antenna, coverage, crossings, macros 11 of 11, equiv 6 of 6,
         frozen 4 of 4, electrical 19 of 19, parasitics, slack 42 of 42,
         corners 12 of 12, exceptions, constrained 19 of 19, clocks 16 of 16,
         sdc 21 of 21, power, lvs 11 of 11, routing, gatesim 24 of 24,
         drc 3 of 3, ir, rtl 7 of 7, mutants, goals 7 of 7, record 19 of 19
   SIGNOFF PASS kinross-1.3: 31 passed; not applicable: rebuilt, levels, faults

   figures: setup_slack_ns=0.52895 hold_slack_ns=0.064145 power_mw=115.36
            synth_cells=1.6426e+05 cell_area_um2=2.8856e+06 wire_length_um=7.9544e+06

   lock              0 of 38 locked files are missing or changed
   goals             power_mw 115.36 (at most 125)
   setup/func/slow   0.52895 ns, group_block[3].lane_block[3].sample[15] to partial_high[28]
   hold/shift/fast   0.064145 ns, scan_in[13] to back.pacer.entry_block[2].value[76]
   frozen            ports, pins, pin_order, outline: 0 changes
   equiv             19617 of 19617 registers' next states proved equal
   record            0 figures are not in runs/signoff.csv; 0 recorded figures were not measured

3 Own checks
============

Every own check passed on the release layout.

.. code-block:: text

   check-floorplan   check_floorplan: 0 check(s) failed on build/kinross_1_3/3_place.odb
   check_clocks      check_clocks: every mode and corner passed
   report-resets     report-resets: every mode and corner passed
   scan              SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
                     SCAN: the damaged chain 7 was caught by the trace and the simulation, as it must be
   check-views       check_views: 3 models, 3498 arcs compared, 0 failed (largest 0.27 %)
   check-views-fails check_views: 1 models, 1166 arcs compared, 1 failed
   compare-views     compare-views: PASS, 0 differences
   abutment-flat     abutment_table: 0 groups with the models optimistic beyond the limit
   signoff: the sign-off command and every own check passed

4 Release 1.1's open item, tried again
======================================

Sign-off's equivalence check of release 1.1 (``kinross-1.1:equiv:registers``
in signoff/pending, a ``tool:`` row) ran once more with sign-off 1.6d, in
release 1.1's rebuild of the working checkout, ``--only equiv`` with a
folder of its own, beside the release run's first half:

.. code-block:: text

   OPEN  equiv   5 of 6 items passed, 732 s
         registers: 504 of 19603 registers' next states are undecided:
                    filter.group_block[1].lanes.lane_block[2].lane.partial_high[10], ...

The same 504 registers stay undecided, and the row stays open.

5 Rebuilds
==========

In the same clone, after the release run, one after the other:

.. code-block:: text

   make rebuild-1.0            rebuild-1.0: the final layout equals the recorded one byte for byte   (377 s)
   make rebuild-1.1            rebuild-1.1: the final layout equals the recorded one byte for byte   (573 s,
                               release 1.0 and then the ECO, each compared)
   make rebuild-1.2            rebuild-1.2: the final layout equals the recorded one byte for byte   (335 s)
   make release-base-check     start_def: PASS, signoff/kinross_1_0_start.def equals the outline of
                               release 1.0's rebuild (564 rows, 303 pins)
                               views_base: PASS, tests/cases/views_base equals its pin views

6 Not run
=========

The kit's extra DRC rule sets have not run on release 1.3's GDS. On
release 1.2's they took 5 h 59 min on one core (run 15), so they need a
slot of their own, with no sign-off run beside them, which this session
did not leave after the release run.
