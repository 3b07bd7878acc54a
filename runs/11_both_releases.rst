.. ==========================================================================
.. 11_both_releases.rst
.. Sign-off of both releases from a clean checkout
.. ==========================================================================

==================================
Run 11: both releases, clean build
==================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
9463eeb with an empty build folder and the locked limits beside it. It
rebuilt release 1.0 from the committed files, signed it off and ran its own
checks. Release 1.0's DEF equals run 09's byte for byte.

The recursive make for release 1.1 then inherited release 1.0's RTL list
from the environment, synthesized release 1.0's RTL and never applied the
patch, and sign-off stopped at the missing design description. The source
list now follows RELEASE alone (commit 15a9cb5). In the same checkout,
updated to that commit, the ECO of release 1.1 was built again (``make
RELEASE=1.1 final``, after removing its folder; release 1.0's stages were
marked up to date, since the change leaves their inputs as they were), then
signed off with ``signoff run signoff/kinross_1_1.toml --release``, while its
own checks ran beside it on four threads. Its DEF equals run 10's byte for
byte.

2 Release 1.0
=============

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3,
         mutants 2 of 2, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, ...
   PASS  drc 3 of 3, lvs 11 of 11, goals 6 of 6, record 19 of 19
   SIGNOFF PASS kinross: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of release 1.0 passed: the floorplan and scan check, the
clock check at every corner and mode, the scan shift simulation, the views
and their check (3,498 arcs, none off; the moved arc caught), and two
abutted instances on the models and flat.

.. code-block:: text

   check_clocks: every mode and corner passed
   SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   check_views: 3 models, 3498 arcs compared, 0 failed
   abutment_table: 0 groups with the models optimistic beyond the limit
   signoff-release 1.0: the sign-off command and every own check passed

3 Release 1.1
=============

Under the release bars a pending row does not hold, so the equivalence item
that run 10 left open now fails the run. Every other check passed, and the
main figures equal run 10's (record 19 of 19, with the same bench after the
two cases of commit 1e386de).

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, bench 16 of 16,
         antenna, crossings, coverage, macros, parasitics, electrical,
         corners, slack 42 of 42, frozen 7 of 7, exceptions, clocks 16 of 16,
         constrained, sdc, routing, power, lvs 11 of 11, drc 3 of 3,
         gatesim 24 of 24, mutants, ir, rtl 7 of 7, goals 8 of 8, record 19 of 19
   ERROR equiv  5 of 6: 504 of 19603 registers' next states are undecided
   SIGNOFF FAIL kinross-1.1 (not signed off): 30 passed; failed: equiv;
   not applicable: rebuilt, levels, faults

   figures: setup_slack_ns=0.3058 hold_slack_ns=0.026901 power_mw=143.06
            synth_cells=1.6153e+05 cell_area_um2=2.8695e+06

Every own check of release 1.1 passed on the clean build:

.. code-block:: text

   check-floorplan   PASS scan_balance: chains 0 to 14 hold 1297 to 1314 flops, mean 1301.3
   check_clocks      check_clocks: every mode and corner passed
   scan              SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
   prove-kept        PROVE_KEPT PASS: 546 of 546 registers equal
   prove-kept-fails  the changed gate was caught
   check-views       check_views: 3 models, 3498 arcs compared, 0 failed
   compare-views     compare-views: PASS, 0 differences
   check-route       PASS router: 0 violations
   abutment-flat     abutment_table: 0 groups with the models optimistic beyond the limit

4 Not checked
=============

``make signoff`` itself did not run end to end on commit 15a9cb5: release
1.0's part ran on 9463eeb, and release 1.1's steps were run one by one in the
same checkout after the fix, as section 1 gives. The extra DRC rule sets and
the density rules were not part of this run.
