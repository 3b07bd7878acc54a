.. ==========================================================================
.. 04_clock_aim.rst
.. Clock aim against sign-off's extraction
.. ==========================================================================

=========================================
Run 04: clock aim and sign-off extraction
=========================================

1 Run
=====

With the quarter aim at 2.61 ns the layout closed every stage of the flow.

.. code-block:: text

   4_cts    setup +0.60 ns, hold +0.13 slow / +0.10 fast, 870 hold cells
   5_1_grt  quarters 2.610 to 2.618 ns, 16 gcell edges one track over the adjusted
            capacity (none over the real one), 0 antenna violations
   5_2_drt  0 violations, 17 s on 8 threads
   final    setup +0.62 ns, hold +0.20 slow / +0.09 fast, shift setup +14.1 ns,
            462 delay cells, 3,294 clock buffers and inverters, 3,639,330 um2

The flow's clock check passed in both modes at both corners (slow: sinks
2.222 to 2.673 ns, skew 0.451 ns, SRAM leads 0.318 to 0.370 ns). It was seen
to fail with the skew limit set to 0.4 ns, and the router's violation gate
was seen to fail on a route cut to no repair iterations (1,594 violations).

2 Sign-off cross-check
======================

The sign-off groups slack, clocks, electrical, routing and antenna all
passed on this layout, with these figures:

.. code-block:: text

   setup_slack_ns 0.143 (func, slow)    hold_slack_ns 0.052 (shift, fast)
   clock_latency_ns 2.756               clock_skew_ns 0.170
   port_skew_ns 0.094                   clock_slew_ps 60
   router_violations 0

Sign-off read setup 0.48 ns worse and the clock 0.16 ns later than the
layout tool's own extraction, because it extracts with the kit's rules and
scales R and C to their maximum at the slow corner. Its register mean of
2.756 ns is above the 2.7 ns ceiling of the insertion target. OpenROAD's
extraction of the same DEF, scaled by 1.11, gave a mean of 2.777 ns and a
WNS of +0.17 ns, within 0.03 ns of sign-off.

3 Fix
=====

The clock check now reads the stage's DEF in OpenROAD with that extraction
and an RC factor of 1.11 at the slow corner and 0.89 at the fast one. On
this layout it fails (registers 2.700 to 2.875 ns). The next run takes one
spine stage out, uses four trunk stages, aims the quarters at 2.43 ns on
global routes so that sign-off's mean lands near 2.60 ns, and shortens the
SRAM launch wires.
