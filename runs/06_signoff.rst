.. ==========================================================================
.. 06_signoff.rst
.. Whole sign-off run of the frozen design
.. ==========================================================================

=========================================
Run 06: sign-off of the frozen design
=========================================

1 Run
=====

``make signoff`` rebuilt the layout from commit 6a34133 (frozen RTL and
outline, the clock tree of run 04 with the quarter aim at 2.42 ns on global
routes) and ran the whole sign-off command with ``--record``, then the
project's own checks. The kit's extra DRC rule sets were left out, as a
release run of a block over 10,000 cells leaves them out.

.. image:: pictures/route_06.png
   :width: 100%

2 Sign-off
==========

The sign-off command passed every check.

.. code-block:: text

   PASS  bench        16 of 16      PASS  slack        42 of 42
   PASS  coverage     3 of 3        PASS  clocks       16 of 16
   PASS  mutants      2 of 2        PASS  electrical   19 of 19
   PASS  gatesim      24 of 24      PASS  sdc          21 of 21
   PASS  equiv        6 of 6        PASS  constrained  19 of 19
   PASS  rtl          7 of 7        PASS  exceptions   3 of 3
   PASS  structure    6 of 6        PASS  routing      6 of 6
   PASS  crossings    6 of 6        PASS  antenna      1 of 1
   PASS  placement    3 of 3        PASS  drc          3 of 3
   PASS  macros       11 of 11      PASS  lvs          11 of 11
   PASS  grid         7 of 7        PASS  power        4 of 4
   PASS  ir           2 of 2        PASS  goals        5 of 5
   SIGNOFF PASS kinross: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are below.

.. code-block:: text

   setup_slack_ns 0.424 (func, slow)     hold_slack_ns 0.012 (shift, fast)
   hold_slack_func_fast 0.059            clock_latency_ns 2.593
   clock_skew_ns 0.232                   port_skew_ns 0.104
   clock_slew_ps 64.6                    router_violations 0
   power_mw 143.4 (clock 22.4)           ir_drop_pct 0.052 (0.62 mV)
   utilisation_pct 73.5                  synth_cells 162,111
   placed_cells 184,622                  mutants 93.3% and 95.0%
   lines_percent 100                     branches_percent 99.4

3 Own checks
============

The floorplan and scan check passed all 44 items on the placed layout. The
clock check failed at the slow corner in the functional mode:

.. code-block:: text

   sample_clk  19471 sinks  2.290 to 2.756 ns  skew 0.466  registers 2.509-2.756 (mean 2.617)
   SRAM lead 0.283 to 0.327 ns
   FAIL sample_clk insertion 2.290 to 2.756 ns outside 2.200 to 2.700 ns

The fast corner passed (0.930 to 1.188 ns, skew 0.258 ns). The check stops
at the first failing corner, so the shift mode at the slow corner was not
read on this layout. It had read 2.181 to 2.727 ns on the layout of run 04's
last trial.

Compared with that trial, the rebuild moved the register mean 0.05 ns
later, because the detailed routes differ a little from run to run and the
quarters are trimmed on global-route estimates. At maximum RC the registers
spread 0.25 ns, against 0.15 ns at nominal, and the latest are in gated
branches. With the SRAM lead, the sinks need about 0.55 ns of the 0.5 ns
window.

4 Open
======

The clock insertion window stays open in the pending list with these
figures. The next step is to balance the gated branches against the
ungated ones on the extracted layout, at maximum RC, rather than on
global-route estimates at nominal.
