.. ==========================================================================
.. 02_clock_tree_structure.rst
.. Stock tree against a trunk and spine
.. ==========================================================================

=========================================
Run 02: clock tree structure
=========================================

1 Runs
======

Two scratch runs from the placement of run 01 decided how the sample clock
is built. Neither was routed.

The stock tree builder, started from the west clock pin with clusters of
eight and a skew bound of 0.4 ns, gave latencies of 1.98 to 2.37 ns and put
the SRAM clock pins at 1.83 to 1.88 ns, with 3,192 buffers in 14 levels.
Before repair, setup read -2.20 ns (TNS -20.2 ns), because the clock gates
were clocked 0.98 ns ahead of their last registers and their enables lost
that time. One enable net had a slew of 4.85 ns. Hold read -0.52 ns.

A hand-built trunk of five buf_16 stages from the pin to the middle of the
strip, with a spine of two stages to each half's centre and one more to each
quarter's centre, was then given to the builder as separate clock nets. The
builder treated each listed net as a tree of its own and did not balance
the gated branches against the quarters, and skew came to 1.5 to 2.5 ns.

2 Decision
==========

The trunk and spine are kept fixed (dont_touch) and the builder balances
everything below them in one plain run. That gave latencies of 2.55 to
2.65 ns with 98 ps of builder skew and the gated branches balanced. The
SRAM clock pins are fed by short chains of their own, aimed 0.3 to 0.4 ns
ahead of the register mean.
