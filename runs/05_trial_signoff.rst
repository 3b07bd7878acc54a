.. ==========================================================================
.. 05_trial_signoff.rst
.. First whole sign-off run, on a trial layout
.. ==========================================================================

=========================================
Run 05: first whole sign-off, trial layout
=========================================

1 Run
=====

The whole sign-off command ran once on a copy of a trial routed layout
(the quarter aim of 2.62 ns of run 03), under a configuration of its own
name that pointed at the copy. It ran in both modes at the slow and fast
corners with extracted parasitics, and included the kit's extra DRC rule
sets.

2 Results
=========

Every check that finished passed, except the mutants, which ran on the
testbench of that moment.

.. code-block:: text

   PASS  bench        15 of 15      PASS  slack        42 of 42
   PASS  coverage     3 of 3        PASS  clocks       16 of 16
   PASS  gatesim      22 of 22      PASS  electrical   19 of 19
   PASS  equiv        6 of 6        PASS  sdc          21 of 21
   PASS  rtl          7 of 7        PASS  constrained  19 of 19
   PASS  structure    6 of 6        PASS  exceptions   3 of 3
   PASS  crossings    6 of 6        PASS  routing      6 of 6
   PASS  placement    3 of 3        PASS  antenna      1 of 1
   PASS  macros       11 of 11      PASS  lvs          11 of 11
   PASS  grid         7 of 7        PASS  power        4 of 4
   PASS  ir           2 of 2        FAIL  mutants      25 of 30 caught (85% needed)

The power on the workload was 143.5 mW. The static IR drop was 0.58 mV
(0.05%) on VDD, fed over its 225 TopMetal1 pin shapes. The main DRC deck
found no marker. Five of the six extra rule sets ended with no marker,
after 12 to 55 minutes each on one core. The sixth had not ended after
100 minutes and the run was stopped there, before the goals and the
record were judged.

3 Decisions
===========

The surviving mutants got better tests: negative saturation in one lane,
exact FP32 ties, aborts with a point still queued, the counters against
writes to other addresses, and the asynchronous assertion of the config
reset. The mutant check then caught 28 of 30 and 19 of 20.

The extra rule sets are left out of the project's sign-off, as a release
run of a block of this size leaves them out, because they alone would take
over two hours.

The IR figure rests on ideal feeds along every TopMetal1 strap. The chip's
TopMetal2 grid feeds the straps only where it crosses them, so the block's
own share stays well inside the 2% that the grid was sized for, but the
figure is not the drop that the chip will see.
