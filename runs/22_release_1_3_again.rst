.. ==========================================================================
.. 22_release_1_3_again.rst
.. Release run of commit dd38737, stopped after release 1.3's sign-off
.. ==========================================================================

==================================================
Run 22: commit dd38737, release 1.3 signed off again
==================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
dd38737, the fixed make file of run 21, with an empty build folder and on
eight jobs. The clone had no copy of the locked limits beside it, so
sign-off's lock check had nothing to compare and counted as not
applicable. The machine also carried the first layout of release 1.5 and
its checks (run 23) and two simulation jobs, with a load of 12 to 14 on
15 cores.

Release 1.3 was built from synthesis to GDS in 9 minutes, and its final DEF
equals run 18's byte for byte (``sha256sum --check flow/releases/1.3.sha256``:
OK). The whole sign-off command then passed under the release bars in
81 minutes:

.. code-block:: text

   PASS  design 14 of 14, size, placement, structure, grid, bench 16 of 16,
         antenna, crossings, equiv 6 of 6, macros 11 of 11, coverage,
         parasitics, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         frozen 4 of 4, exceptions, constrained 19 of 19, clocks 16 of 16,
         sdc 21 of 21, lvs 11 of 11, power, drc 3 of 3, gatesim 24 of 24, ir,
         mutants, rtl 7 of 7, routing, goals, record 19 of 19
   SIGNOFF PASS kinross-1.3: 30 passed; not applicable: lock, rebuilt, levels, faults

   figures: power_mw=115.36 setup_slack_ns=0.52895 hold_slack_ns=0.064145
            wire_length_um=7.9544e+06 synth_cells=1.6426e+05
   bench    note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow

2 Stopped
=========

The run was stopped at the start of release 1.3's own checks, so that
release 1.5's whole sign-off runs (runs 23 and 24) had the machine to
themselves, since two whole sign-off runs at once do not fit its memory.
Release 1.3's own checks, release 1.4's ECO, sign-off and own checks, and
the rebuilds of releases 1.0 to 1.2 did not run. Release 1.4 therefore
still has no release run of a commit with the make file's fix, and its
figures stand as run 21 gives them. Release 1.5 replaces release 1.4 for
the chip.
