.. ==========================================================================
.. README.rst
.. Table of layout runs
.. ==========================================================================

==================
Kinross-PRD runs
==================

1 Runs
======

Each run of the flow that decided something is listed below, with a record
of its own. Setup is at the slow corner (1.08 V, 125 C) with the 5% derate
and 0.25 ns of setup uncertainty, in the functional mode, and hold is the
worst over both modes and corners. Slack before the clock tree is taken with
ideal clocks, and the flow's own extraction is used unless sign-off is
named. Area is standard-cell area without fill and without the 766,107 um2
of SRAM. "Before bd85fde" marks runs of the layout scripts while they were
written, which that commit holds in their final form.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 9efa7e6
     - placement
     - +0.266
     - 0
     - -0.702
     - 30 (estimate)
     - not run
     - 2,775,689
   * - 02
     - 9efa7e6
     - clock tree (scratch)
     - -2.20
     - -20.2
     - -0.52
     - not routed
     - not run
     - not recorded
   * - 03
     - before bd85fde
     - detailed route
     - +0.67
     - 0
     - +0.05
     - 0
     - 0
     - 2,868,881
   * - 04
     - before bd85fde
     - detailed route
     - +0.62 (sign-off +0.143)
     - 0
     - +0.09 (sign-off +0.052)
     - 0
     - 0
     - 2,873,223
   * - 05
     - before bd85fde
     - whole sign-off (trial)
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
   * - 06
     - 6a34133
     - whole sign-off
     - +0.424
     - 0
     - +0.012
     - 0
     - 0
     - 2,878,985
   * - 07
     - 6a34133
     - views, two instances
     - +1.781 (between instances)
     - 0
     - +0.350 (between instances)
     - not applicable
     - not applicable
     - not applicable
   * - 08
     - 13f4a69
     - whole sign-off, clock balance
     - +0.533
     - 0
     - +0.027
     - 0
     - 0
     - 2,850,950
   * - 09
     - 7887d3a
     - release 1.0, whole sign-off
     - +0.533
     - 0
     - +0.027
     - 0
     - 0
     - 2,850,950
   * - 10
     - 23a42e2
     - release 1.1, ECO, whole sign-off
     - +0.306
     - 0
     - +0.027
     - 0
     - 0
     - 2,869,530
   * - 11
     - 9463eeb, 15a9cb5
     - both releases from a clean checkout
     - +0.533 / +0.306
     - 0
     - +0.027 / +0.027
     - 0
     - 0
     - 2,850,950 / 2,869,530
   * - 12
     - 5beddd5
     - rebuilds of releases 1.0 and 1.1; release 1.1's equivalence item
     - +0.533 / +0.306
     - 0
     - +0.027 / +0.027
     - 0
     - 0
     - 2,850,950 / 2,869,530
   * - 13
     - 736d482 to 7c87749
     - release 1.2, working layouts, sign-off
     - +0.471
     - 0
     - +0.057
     - 0
     - 0
     - 2,898,680
   * - 14
     - 3364886
     - release 1.2, release run from a clean checkout
     - +0.471
     - 0
     - +0.057
     - 0
     - 0
     - 2,898,695
   * - 15
     - 3364886; a598e34 to 2fb252a
     - release 1.2 measured; release 1.3's clock balance on release 1.2's
       routed database
     - +0.650
     - 0
     - +0.110
     - 0
     - 0
     - 2,882,335
   * - 16
     - e66806c
     - release 1.3, first layout, sign-off's power, slack, electrical and
       clock checks
     - +0.433 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 2,895,293
   * - 17
     - 3ee8a82, 4bb53f6
     - release 1.3, closure at the causes of run 16's misses; power by
       measure; whole sign-off run
     - +0.529 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 2,885,558
   * - 18
     - 7408bcc
     - release 1.3, release run from a clean checkout
     - +0.529
     - 0
     - +0.064
     - 0
     - 0
     - 2,885,558
   * - 19
     - 7408bcc; 29e3530
     - release 1.3's extra DRC rule sets; operand isolation by accumulator
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - 0 (862 rules)
     - 2,885,558
   * - 20
     - 6aa0894 to 7ada808
     - release 1.4, metal-only ECO on release 1.3's final layout (8 nets
       rerouted, no cell added or moved); whole sign-off runs
     - +0.529 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 2,885,558
   * - 21
     - 7ada808
     - releases 1.3 and 1.4, release run from a clean checkout (SIGNOFF
       PASS for both; release 1.4's view and abutment checks passed after
       the make file's fix, 4e2026f)
     - +0.529
     - 0
     - +0.064
     - 0
     - 0
     - 2,885,558
   * - 22
     - dd38737
     - release 1.3 signed off again under the release bars from a clean
       checkout (SIGNOFF PASS); stopped before release 1.4
     - +0.529
     - 0
     - +0.064
     - 0
     - 0
     - 2,885,558
   * - 23
     - 0cf5d24 to 55be2fd
     - release 1.5, two RTL mends with failing cases on release 1.4's RTL,
       new layout with the config_clk delay cells, own checks, sign-off
       checks and recorded figures
     - +0.515 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 2,898,337
   * - 24
     - a202791, 55be2fd
     - release 1.5, release run from a clean checkout (SIGNOFF PASS, every
       own check passed)
     - +0.515
     - 0
     - +0.037
     - 0
     - 0
     - 2,898,337
   * - 25
     - 8aa659c to 80d451e
     - cycle rules at every LANES value measured on release 1.5's RTL (no
       result at LANES = 8 found); CI beside the bench; rebuilds; extra DRC
       on release 1.5's GDS
     - as run 24
     - as run 24
     - as run 24
     - as run 24
     - 0 (extra rule sets)
     - 2,898,337
   * - 26
     - fc5cc11 to 08076cb
     - release 1.6, point control mended for LANES = 8, testbench at LANES =
       8, layout equal to release 1.5's, release run from a clean checkout
       (SIGNOFF PASS, every own check passed), CI
     - +0.515
     - 0
     - +0.037
     - 0
     - 0
     - 2,898,337
