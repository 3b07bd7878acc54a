.. ==========================================================================
.. 08_clock_closure.rst
.. Clock window and model closure on a clean rebuild
.. ==========================================================================

==============================================
Run 08: clock window and models, clean rebuild
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
13f4a69, with an empty build folder, so that every stage, the new clock
balance stage and the corner extractions were rebuilt from committed files.
The sign-off command passed, and so did every own check that the target
runs.

.. image:: pictures/route_08.png
   :width: 100%

2 Causes and fixes
==================

Run 06 left the sample clock's sinks at 2.290 to 2.756 ns at the slow
corner. Reading the extracted tree at maximum RC showed two causes. The
placer had left clock gates up to 2.7 mm from their registers, and the
tree builder moved them beside the registers only after the quarters had
been sorted, so that the averager's gate, placed at x = 1.4 mm, was fed
from the second quarter's tree across 1.1 mm of wire to x = 4.1 mm. And the
builder had balanced on estimates, with weak buffers (``buf_4`` driving
seven or eight leaves) on long branches, which at maximum RC came out up to
0.14 ns late. Within a leaf the registers agreed within 7 ps, so the spread
lay wholly between leaves.

The fixes went into one run. Clock gates now move to the centre of their
registers before the quarters are sorted. A new stage after detailed
routing reads the routed block with the corners' parasitics from OpenROAD's
extraction (the layout tool's own extraction read the tree 0.15 ns early
and cannot be scaled to a corner), resizes the builder's buffers from the
root side down until every register leaf lies in a 2.50 to 2.62 ns band,
aims each SRAM chain 0.25 ns ahead of the balanced registers by the size of
its last buffer, repairs hold and routes the changed nets. The SRAM lead of
the specification went from 0.3 to 0.4 ns to 0.2 to 0.3 ns, because with
the registers balanced a lead of 0.3 ns put the SRAM pins at the window's
floor. The smaller lead costs the 512x64 read path about 0.05 ns of its
0.7 ns of slack.

The views are now timed on the same corner SPEF that they hand over, and a
scripted step moves each minimum pulse-width table down by the clock
reconvergence credit that the routed check gives and the model writer left
out.

3 Before and after
==================

The main figures of run 06 and of this run are listed below. Clock figures
are the project's clock check at the slow corner unless named otherwise.

===================================  =====================  =====================
Figure                               Run 06 (6a34133)       Run 08 (13f4a69)
===================================  =====================  =====================
sample_clk, every sink               2.290 to 2.756 ns      2.267 to 2.652 ns
registers                            2.509 to 2.756 ns      2.491 to 2.652 ns
register mean                        2.617 ns               2.556 ns
SRAM lead                            0.283 to 0.327 ns      0.240 to 0.289 ns
skew, slow / typical / fast          0.466 / not read /     0.385 / 0.248 /
                                     0.258 ns               0.183 ns
modes read                           func slow, func fast   both modes, three
                                     (stopped at the first  corners each
                                     failure)
sign-off setup slack                 +0.424 ns              +0.533 ns
sign-off hold slack                  +0.012 ns              +0.027 ns
sign-off clock latency, skew         2.593 ns, 0.232 ns     2.534 ns, 0.161 ns
sign-off clock slew                  64.6 ps                93.9 ps
model arcs within 3% (or 1 ps)       1,163 of 1,166, slow   3,498 of 3,498, all
                                     model only             three corners
sample_clk low pulse, slow model     0.605 ns (0.426        0.408 ns (routed
                                     routed)                0.408 ns)
placed cells                         184,622                180,498
power on the workload                143.4 mW               143.0 mW
===================================  =====================  =====================

Of the 4,124 fewer cells, 2,440 are the tie cells and diodes that global
routing had left driving nothing: a diode on a tied SRAM input made the
repair tie the pin anew. Tied pins now get no diode. Repair also placed 1,627
fewer fanout buffers, and 160 more hold cells, which the smaller SRAM lead
and the balanced tree called for (1,073 in all).

The clock check at the slow corner in the functional mode printed:

.. code-block:: text

   Clock          Sinks  Earliest    Latest      Skew       Registers      Mean           Gates     SRAM lead
   sample_clk     19471     2.267     2.652     0.385     2.491-2.652     2.556     1.488-2.075   0.240-0.289
     insertion 2.267 to 2.652 ns, 0.067 ns above 2.200 and 0.048 ns below 2.700
   config_clk        84     1.094     1.115     0.021     1.094-1.115     1.100               -             -
   PASS
   check_clocks: every mode and corner passed

The clock balance stage resized 127 buffers in two passes (leaves at 2.499
to 2.654 ns after the first, 2.500 to 2.638 ns after the second). The
leaves that stayed above the band hang behind the ratio unit's clock gate,
whose single-strength output loses as much from a larger first buffer as
that buffer gains.

The model check printed:

.. code-block:: text

   build/kinross/views/kinross_slow.lib: largest difference 2.43 % at chain_in_valid setup fall from sample_clk (model 0.0223 ns, routed 0.0217 ns)
   build/kinross/views/kinross_typ.lib: largest difference 2.51 % at chain_in_valid setup fall from sample_clk (model -0.0431 ns, routed -0.0442 ns)
   build/kinross/views/kinross_fast.lib: largest difference 0.97 % at chain_in_valid setup fall from sample_clk (model -0.0942 ns, routed -0.0951 ns)
   check_views: 3 models, 3498 arcs compared, 0 failed
   VIEWS: the moved arc was caught, and no other, as it must be

4 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS kinross: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean checkout, which has no
copy of the locked limits beside it; the release run (run 09) reads them.

5 Not checked
=============

The clock gates' own clock pins lie at 1.488 to 2.075 ns at the slow
corner. They are pins of the tree, below the window, and are reported but
not held to it. The kit's extra DRC rule sets and the density rules were
not run.
