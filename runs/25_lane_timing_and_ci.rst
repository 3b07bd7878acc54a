.. ==========================================================================
.. 25_lane_timing_and_ci.rst
.. Cycle rules at every LANES value, CI beside the bench, rebuilds, extra DRC
.. ==========================================================================

====================================================================
Run 25: cycle rules at every LANES value, CI, rebuilds and extra DRC
====================================================================

1 Run
=====

This run measured the pass start, drop and swap cycles of release 1.5's
RTL at every LANES value, which the specification's section 4 and the
interface specification's section 4 now give by formula, and found that
release 1.5 delivers no result at LANES = 8. It also timed CI with the
sign-off bench target beside the others, rebuilt the earlier releases in a
clean clone, retried release 1.1's equivalence item, regenerated the spare
cell table from release 1.5's placement and ran the kit's extra DRC rule
sets on release 1.5's GDS (no marker). It made no layout and changed no RTL; the layout
is run 23's, whose record holds its picture.

2 Cycle rules at every LANES value
==================================

``make lane-timing`` (tests/lane_timing/, tests/README.rst section 11) ran
at commit cbf51e1 on the main sources, which hold release 1.5's RTL, in
15 simulator runs, six at a time, in 41 s. Cycle ``n`` ends at the ``n``-th
rising edge; a pass starts in the cycle in which ``pass_start`` is high,
and a drop is counted in the cycle in which ``drop_event`` is high, the
signals that act on BANK_PENDING, ACTIVE_BANK and DROP_COUNT at the edge
that ends the cycle. ``y`` is counted from the trigger at the ports, sample
0 being captured three cycles after it. At LANES = 16 the bench gives
``y + 37`` and ``y + 2 L2 + 12R + 101``, the figures measured for LANES =
16 before, and at LANES = 4 ``y + 37`` and ``y + 2 L2 + 107``.

The check's summary:

.. code-block:: text

   LANES = 4: 17030 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 37] (longer L2); 3434 drops at rule + [0 to 0] and + [0 to 0]; 567 swap trials, 361 earlier writes kept the bank, 206 later ones came after the swap
   LANES = 8: 37350 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 41] (longer L2); 0 drops at rule + [none] and + [none]; 189 swap trials, 118 earlier writes kept the bank, 71 later ones came after the swap
   LANES = 12: 57670 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 41] (longer L2); 17378 drops at rule + [0 to 0] and + [0 to 4]; 567 swap trials, 357 earlier writes kept the bank, 210 later ones came after the swap
   LANES = 16: 76590 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 45] (longer L2); 26908 drops at rule + [0 to 0] and + [0 to 8]; 567 swap trials, 356 earlier writes kept the bank, 211 later ones came after the swap
   LANES = 20: 90790 pass starts at y + [37 to 37] (L2 <= 2GR - 8) and y + [37 to 46] (longer L2); 36442 drops at rule + [0 to 0] and + [0 to 9]; 567 swap trials, 324 earlier writes kept the bank, 243 later ones came after the swap
   LANE_TIMING CHECK PASS
   LANE_TIMING: 1 runs failed

The rule of the drops is ``y + 2 L2 + 4R(G - 1) - 2G + 109``, one cycle
more at LANES = 20 with ``L2 = 8``. A pass's outputs arrive at the pacer
from the cycle of group 0's last product, which the stream pattern puts
``2 L2 - 2G`` cycles after the pass start, or ``L2 - 1`` cycles after it
when that step lies in the first ``2(G - 1)`` consecutive steps
(``L2 <= 2G - 2``); of the accepted values only LANES = 20 with ``L2 = 8``
does so. The pacer then releases output ``j0 + k`` ``4Rk`` cycles later, so
the drop's distance from the capture of block ``4 j_last`` holds for every
``k``, and 72 cycles of averager, ratio unit and buffer follow.

The late starts come with long L2 only. Their largest delay ``D`` (0, 4, 4,
8 and 9 cycles from LANES = 4 to 20) is what the specification's table
gives; late starts were seen from ``L2 = 2GR`` (LANES = 8),
``L2 = 2GR - 6`` (12) and ``L2 = 2GR - 7`` (16 and 20), so the bound
``L2 <= 2GR - 8`` for a start at ``y + 37`` holds with one cycle or more to
spare. The lane schedule model (model/schedule.py) gives the same starts
except one: at LANES = 20, R = 8 and ``L2 = 77`` the RTL starts passes
``y + 46``, one cycle later than the model's largest, ``y + 45``. The
specification's figures are the RTL's.

In the swap runs, a PULSE_PERIOD write performed at the edge that ends
cycle ``t - 1`` (593 trials over all LANES) or earlier kept the active bank,
and one performed at the edge that ends cycle ``t`` (270) or later came
after the swap, with ACTIVE_BANK changed at the edge that ends cycle ``t``,
at every LANES value. Bank control, which decides between the write and
the swap, has no LANES parameter.

The check failed on each doctored copy of the logs: a start of ``y + 36``
at LANES = 16 (``starts at y + 36, rule y + 37 to y + 45``), a drop moved to
``y + 999`` at LANES = 20, a swap outcome flipped at LANES = 12 (``write at
t -3, swapped 1``), and a line with a letter in a number (``unparsed
line``), each with ``LANE_TIMING CHECK FAIL: 1 errors`` and exit 1.

3 No result at LANES = 8
========================

Run with results at LANES = 8 (``tests/lane_timing/run.sh 8 8 8``), the
fill phase ends with no result in the buffer, after point control's
assertion that every stamped point is queued or replaces one
(point_control.sv line 376) has failed 252 times, at every one of the 260
strobes once the 8-entry queue was full:

.. code-block:: text

   LANE_TIMING FAIL: RESULT_COUNT 0, chain_out_valid 0 after the fill

The queue has ``2G + 4`` = 8 entries at LANES = 8, and the head tests
``head < SLOT_BITS'(DEPTH)`` cast 8 to three bits, which is 0, so the head
reads as first output 0 and no point starts its sum. In the swap run at
LANES = 8 the head_due assertion (point_control.sv line 374) failed 18
times, which makes ``make lane-timing`` fail. In a scratch copy outside the
repository with both tests in one bit more, the same bench at LANES = 8,
R = 8 to 12, delivered results and counted 825 drops, each at the rule's
cycle (0 to 4 cycles later with long L2). The main sources keep release
1.5's RTL, so erratum 4 of the specification's section 19.5 stays open.

4 CI
====

``.ci/run`` now starts the sign-off bench target first, in the background,
and runs the other targets one after another beside it. In a clean clone
of commit 80d451e at /work/ci_final, so that the locked limits lay beside
it, with an empty home folder and the extra DRC run below on one core
beside it, it passed 13 of 13 targets in 19 min 48 s (``/usr/bin/time``
19:47.58, largest process 3.7 GB). Sign-off's lock item passed, the bench,
coverage and mutant items took 269 s, 274 s and 855 s, and the final DEF
was the main build's (SHA-256 4b392d7b...):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 855 s
   13 passed, 0 failed

Earlier, in a clean clone of commit 1d7aa25, with an empty home folder and
the first extra DRC attempt beside it on one core, it passed 13 of 13
targets in 22 min 20 s (``/usr/bin/time`` 22:19.75, largest process
3.7 GB); the bench, coverage and mutant items took 340 s, 464 s and 1003 s.
Run serially in a clean clone of commit 8aa659c, alone, the same targets
took 39 min 34 s, 17 minutes of them in the bench target. Neither of these
two clones had the locked limits beside it, so sign-off's lock item was not
applicable there. Both gave the main build's final DEF. A copy whose bench recipe was ``false`` gave
``1 passed, 1 failed`` and exit 1, and a copy without the bench target in
the test list stopped with ``bench-signoff is not a test target``.

5 Rebuilds, release 1.1, spare cells
====================================

In a clean clone of commit 8929c44, ``make rebuild-1.0`` (415 s),
``rebuild-1.1`` (833 s), ``rebuild-1.2`` (430 s), ``rebuild-1.4`` (619 s,
with release 1.3's DEF on the way) and ``release-base-check`` (160 s: the
start DEF's 564 rows and 303 pins, and the view base) passed, each DEF
equal to its committed digest.

Release 1.1's equivalence item was retried with sign-off 1.6d (``--only
equiv -j 4`` in release 1.1's rebuild): the same 504 registers undecided,
762 s, 1.58 GB. The pending row stays, with this retry added.

``make spare-table`` now reads the release's own placement report. From
release 1.5's (clean clone of 8aa659c) it gives the same 30 groups, places
and kinds as release 1.4's, and no spare output drives a net in the final
DEF (doc/spare_cells.rst, integration notes section 10).

6 Extra DRC rule sets on release 1.5's GDS
==========================================

``make drc-extra THREADS=1`` ran on release 1.5's GDS (DEF SHA-256
4b392d7b..., GDS 8f82f18a..., the files that run 24 signed off) in the
clean clone of 8aa659c, with the time-outs raised eight times and memory
sampled every 20 s. A first attempt from 08:57 UTC was stopped after five
hours, without a verdict, when the machine's session ended. The second ran
from 15:58 to 21:28 UTC under ``/usr/bin/time`` (5 h 29 min 44 s, largest
resident size 17,267,136 kB), beside the lane timing runs and CI but no
sign-off or layout run. Sign-off's DRC check passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 19779 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

=====================================  =======  ========  ===========
Part                                   Markers  Time (s)  Largest
                                                          process (GB)
=====================================  =======  ========  ===========
GDS against the database               0        about     5.6
                                                360
maximal deck (main and extra rules),   0        17,045    17.3
flat, one thread
main rules, well tables                0        426       2.6
main rules, front-end tables           0        1,046     5.1
main rules, back-end tables            0        883       5.2
=====================================  =======  ========  ===========

Times are KLayout's own for each deck; memory is the sampled peak, or
KLayout's own figure for the well and front-end tables. The maximal deck
took 2,745 s more than on release 1.3's GDS (run 19), with the CI and lane
timing runs beside it. No marker was found, so nothing is carried into a
later layout. The density rules were not run, since the block carries no
fill.

7 Not run
=========

A whole release run of release 1.4 at a commit with run 21's make file
fix, the extra DRC rule sets on release 1.4's GDS (release 1.5 replaces it
for the chip), and the kit's density rules (integration notes section 5).
