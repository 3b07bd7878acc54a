.. ==========================================================================
.. 14_release_1_2.rst
.. Release run of release 1.2 from a clean checkout
.. ==========================================================================

================================
Run 14: release 1.2, release run
================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
3364886 with an empty build folder and the locked limits beside it, on
eight threads. It built release 1.2 from synthesis to GDS, ran the whole
sign-off command under the release bars, then every own check, in 64
minutes. The final DEF equals that of run 13d byte for byte. In the same
clone ``make rebuild-1.0``, ``make rebuild-1.1`` and ``make
release-base-check`` ran afterwards, and CI ran in a second clean clone
(commit 883035f) beside the own checks.

.. image:: pictures/route_14.png
   :width: 100%

2 Sign-off
==========

.. code-block:: text

   PASS  lock, design 14 of 14, size, placement, antenna, structure, grid,
         bench 16 of 16, coverage, crossings, electrical 19 of 19, parasitics,
         equiv 6 of 6, slack 42 of 42, corners, macros, frozen 4 of 4,
         exceptions, constrained, clocks 16 of 16, sdc, power, rtl 7 of 7,
         lvs 11 of 11, drc 3 of 3, routing, gatesim 24 of 24, ir, mutants,
         goals 6 of 6, record 19 of 19
   SIGNOFF PASS kinross-1.2: 31 passed; not applicable: rebuilt, levels, faults

   figures: setup_slack_ns=0.47119 hold_slack_ns=0.056778 power_mw=143.95
            synth_cells=1.6334e+05 cell_area_um2=2.8987e+06

   setup/func/slow   0.47119 ns, control_fir2 to group_block[3].lanes.coefficient[5]
   removal/shift/fast 0.056778 ns, config_rst_n to config_reset_synchronizer.first_stage
   frozen            ports, pins, pin_order, outline: 0 changes
   equiv             19605 of 19605 registers' next states proved equal

3 Own checks
============

Every own check passed on the release layout.

.. code-block:: text

   check-floorplan   check_floorplan: 0 check(s) failed (spare_cells: 630, spare_flops: 60)
   check_clocks      check_clocks: every mode and corner passed (2.305 to 2.640 ns at slow)
   report-resets     report-resets: every mode and corner passed
   scan              SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   check-views       check_views: 3 models, 3498 arcs compared, 0 failed (largest 0.11 %)
   check-views-fails check_views: 1 models, 1166 arcs compared, 1 failed
   compare-views     compare-views: PASS, 0 differences
   abutment-flat     abutment_table: 0 groups with the models optimistic beyond the limit
   signoff: the sign-off command and every own check passed

4 Earlier releases and committed bases
======================================

Both earlier releases were rebuilt from their commits in the clean clone,
and release 1.0's rebuild matched the committed start DEF and view base.

.. code-block:: text

   rebuild-1.0: the final layout equals the recorded one byte for byte     (5.8 min)
   build/kinross/6_final.def: OK
   build/kinross_1_1/6_final.def: OK
   rebuild-1.1: the final layout equals the recorded one byte for byte     (9.2 min)
   start_def: PASS, signoff/kinross_1_0_start.def equals the outline of
              build/rebuild_1_0/src/build/kinross/6_final.def (564 rows, 303 pins)
   views_base: PASS, tests/cases/views_base equals the pin views of
              build/rebuild_1_0/src/build/kinross/views

In a clone of depth 1, which lacks the earlier commits, ``make
rebuild-1.0`` stopped at once with the message that commit 7887d3a is not
in the checkout's history, as it must.

5 CI
====

``.ci/run`` in a clean clone of commit 883035f, with an empty home folder,
passed all 12 targets of ``make test`` in 1,331 s, with the own checks of
this run on the machine beside it for part of the time. The routed netlist,
with its 630 spares, was proved equal to the RTL.

6 Not checked
=============

The kit's extra DRC rule sets and its density rules were not part of this
run. The aim for setup slack (+0.533 ns) was not reached: +0.471 ns, on the
coefficient registers of lane group 3 and SRAM read paths (specification,
section 16.1).
