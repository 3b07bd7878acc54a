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

Release 1.1's sign-off and own checks were running when this record was
written.
