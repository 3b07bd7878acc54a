.. ==========================================================================
.. 09_release.rst
.. Release 1.0 sign-off run
.. ==========================================================================

===========================
Run 09: release 1.0
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
7887d3a, with an empty build folder and the locked limits beside it. It
rebuilt every stage from the committed files, ran the whole sign-off command
under the release bars, and then every own check. The layout is the same as
that of run 08 (the DEF is identical byte for byte), since the flow scripts
did not change between the two commits and every stage runs on a fixed
thread count.

.. image:: pictures/route_09.png
   :width: 100%

2 Sign-off
==========

.. code-block:: text

   PASS  lock         2 of 2        PASS  slack        42 of 42
   PASS  design       14 of 14      PASS  corners      12 of 12
   PASS  bench        16 of 16      PASS  clocks       16 of 16
   PASS  coverage     3 of 3        PASS  electrical   19 of 19
   PASS  mutants      2 of 2        PASS  sdc          21 of 21
   PASS  gatesim      24 of 24      PASS  constrained  19 of 19
   PASS  equiv        6 of 6        PASS  exceptions   3 of 3
   PASS  rtl          7 of 7        PASS  routing      6 of 6
   PASS  structure    6 of 6        PASS  antenna      1 of 1
   PASS  crossings    6 of 6        PASS  drc          3 of 3
   PASS  placement    3 of 3        PASS  lvs          11 of 11
   PASS  macros       11 of 11      PASS  power        4 of 4
   PASS  grid         7 of 7        PASS  ir           2 of 2
   PASS  size         2 of 2        PASS  parasitics   3 of 3
   PASS  goals        6 of 6        PASS  record       19 of 19
   SIGNOFF PASS kinross: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures are below.

.. code-block:: text

   setup_slack_ns 0.533 (func, slow)     hold_slack_ns 0.027 (removal, shift, fast)
   hold_slack_func_fast 0.080            clock_latency_ns 2.534
   clock_skew_ns 0.161                   port_skew_ns 0.089
   clock_slew_ps 93.9                    router_violations 0
   power_mw 143.0 (clock 21.9)           ir_drop_pct 0.053 (0.64 mV)
   utilisation_pct 72.9                  synth_cells 162,111
   placed_cells 180,498                  mutants 93.3% and 95.0%
   lines_percent 100                     branches_percent 99.4

3 Own checks
============

Every own check passed. The floorplan and scan check passed all its items
on the placed layout, and the scan shift simulation moved a pattern through
all 16 chains and caught the damaged copy. The clock check read every mode
at every corner:

.. code-block:: text

   func slow   sample_clk 19471 sinks  2.267 to 2.652 ns  skew 0.385  SRAM lead 0.240-0.289  PASS
   func typ    sample_clk 19471 sinks  1.375 to 1.623 ns  skew 0.248  SRAM lead 0.162-0.195  PASS
   func fast   sample_clk 19471 sinks  0.972 to 1.155 ns  skew 0.183  SRAM lead 0.114-0.138  PASS
   shift slow, typ and fast: the same figures, PASS
   check_clocks: every mode and corner passed

The views check compared 3,498 arcs of the three models with routed timing,
and none differed by more than 3% and 1 ps (largest 2.51%, chain_in_valid
setup at the typical corner). The copy of the slow model with its minimum
period moved by 10% failed, and only on that arc.

4 Two instances on the models and flat
======================================

The two-instance top was timed on the models and flat from the routed
netlists, each instance with the corner SPEF of the routed block. Every
group met timing at every corner and in both modes. The models' slack and
the flat slack agree within 0.011 ns.

The worst slack of each path group in func mode is listed below, on the
models and flat from the routed netlists, with flat less models as the
difference. The limit is 3% of the period of the worst flat path's clock.

======  ==============  =====  ===========  =========  ===============  ==========  ======
Corner  Group           Check  Models (ns)  Flat (ns)  Difference (ns)  Limit (ns)  Models
======  ==============  =====  ===========  =========  ===============  ==========  ======
slow    lower_to_upper  setup        4.173      4.184           +0.011       0.240
slow    lower_to_upper  hold         1.044      1.037           -0.007       0.240
slow    upper_to_lower  setup        2.100      2.110           +0.010       0.240
slow    upper_to_lower  hold         1.803      1.797           -0.006       0.240
slow    top_inputs      setup        1.335      1.336           +0.001       0.240
slow    top_inputs      hold         0.372      0.372           +0.000       0.240
slow    top_outputs     setup        2.882      2.887           +0.005       0.240
slow    top_outputs     hold         0.430      0.427           -0.003       0.240
typ     lower_to_upper  setup        5.623      5.629           +0.006       0.240
typ     lower_to_upper  hold         0.588      0.585           -0.003       0.240
typ     upper_to_lower  setup        4.409      4.415           +0.006       0.240
typ     upper_to_lower  hold         0.978      0.975           -0.003       0.240
typ     top_inputs      setup        2.753      2.753           +0.000       0.240
typ     top_inputs      hold         0.182      0.182           +0.000       0.240
typ     top_outputs     setup        3.777      3.780           +0.003       0.240
typ     top_outputs     hold         0.247      0.245           -0.002       0.240
fast    lower_to_upper  setup        6.342      6.346           +0.004       0.240
fast    lower_to_upper  hold         0.366      0.364           -0.002       0.240
fast    upper_to_lower  setup        5.559      5.562           +0.003       0.240
fast    upper_to_lower  hold         0.626      0.624           -0.002       0.240
fast    top_inputs      setup        3.490      3.490           +0.000       0.240
fast    top_inputs      hold         0.094      0.094           +0.000       0.240
fast    top_outputs     setup        4.198      4.199           +0.001       0.240
fast    top_outputs     hold         0.141      0.139           -0.002       0.240
======  ==============  =====  ===========  =========  ===============  ==========  ======

The flat slack of every group in both modes is listed below in ns.

==============  =====  =========  ========  =========  ==========  =========  ==========
Group           Check  func slow  func typ  func fast  shift slow  shift typ  shift fast
==============  =====  =========  ========  =========  ==========  =========  ==========
lower_to_upper  setup      4.184     5.629      6.346      36.184     37.629      38.346
lower_to_upper  hold       1.037     0.585      0.364       1.037      0.585       0.364
upper_to_lower  setup      2.110     4.415      5.562      34.110     36.415      37.562
upper_to_lower  hold       1.797     0.975      0.624       1.797      0.975       0.624
lower_inside    setup      0.533     3.357      4.844      32.533     35.357      36.844
lower_inside    hold       0.114     0.108      0.084       0.114      0.108       0.084
upper_inside    setup      0.533     3.357      4.844      32.533     35.357      36.844
upper_inside    hold       0.114     0.108      0.084       0.114      0.108       0.084
top_inputs      setup      1.336     2.753      3.490      13.553     17.663      19.685
top_inputs      hold       0.372     0.182      0.094       0.227      0.114       0.056
top_outputs     setup      2.887     3.780      4.199      19.675     21.568      22.342
top_outputs     hold       0.427     0.245      0.139       0.427      0.245       0.139
==============  =====  =========  ========  =========  ==========  =========  ==========

5 Not checked
=============

The kit's extra DRC rule sets and its density rules were not run, as a
release of a block over 10,000 cells allows. The clock gates' own clock pins
(1.488 to 2.075 ns at the slow corner) are pins of the tree and are not held
to the insertion window. The models are written in the functional mode only,
so the shift mode has flat figures and no model comparison.
