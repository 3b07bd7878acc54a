.. ==========================================================================
.. 13_release_1_2_closure.rst
.. First layouts and sign-off runs of release 1.2
.. ==========================================================================

===============================================
Run 13: release 1.2, first layouts and sign-off
===============================================

1 Layouts
=========

The first complete layout of release 1.2 (commit 0a095d1, with the RTL path
fixes, the spare groups and the reset trees) routed with no violation and
the flow's own slack of +0.60 ns at the slow corner. The clock check failed
at the slow corner on the SRAM lead.

.. code-block:: text

   sample_clk  19528  2.258  2.644  0.387  2.504-2.644  2.581  1.652-2.173  0.258-0.324
   FAIL filter.coefficient_a_high.memory/A_CLK leads the registers by 0.324 ns, not 0.200 to 0.300 ns

With the corners extracted as sign-off defines them, the routed block reads
the SRAM lead within about 0.02 ns of the global-route estimate, where
release 1.0's method read it 0.05 ns shorter, so the aim of 0.30 ns now lands
at the top of the window. Aimed at 0.25 ns, one SRAM came out at 0.190 ns,
out of reach of its last buffer alone. The clock balance stage now sizes the
first buffer of such a chain as well, and every SRAM pin lay at 0.241 to
0.265 ns (commit 736d482).

2 Sign-off runs
===============

Four sign-off runs judged the working layouts. Each found a fault, and the
next layout carried its fix.

=====  ========  ===================  ==========================================
Run    Commit    Checks               Result
=====  ========  ===================  ==========================================
13a    736d482   whole, ``--record``  26 passed; frozen, electrical, drc, lvs
                                      failed
13b    80c4f0b   whole, stopped       frozen and lvs passed; electrical failed
                 after 27 checks
13c    a97c6a8   whole, ``--record``  SIGNOFF PASS, 30 passed; setup +0.272 ns
13d    7c87749   slack, electrical,   passed; setup +0.471 ns
                 ``--record``
=====  ========  ===================  ==========================================

Run 13a found three faults of the layout and one of the run.

* The frozen check writes a netlist from the start DEF and found no cell in
  it. The committed start now holds release 1.0's seven SRAM macros as
  well, which are part of the chip view that stays. A run of the frozen
  check alone then showed that the pin placer, which follows the netlist,
  had moved 131 pins and changed the order of 12 on the side edges. The
  floorplan now reads the pins of the committed start after the pin placer,
  and all 303 pins of the power-grid stage equal release 1.0's.
* Twelve reset pins of registers without reset passed the slew limit at the
  slow corner (2.742 ns against 2.507). They hang on a branch of the
  buffered tie net. The last repair before routing got 15% of slew margin.
* DRC and LVS compared a GDS that was older than the DEF: a make run of the
  clock check had rebuilt the layout's last stages after the GDS was merged.
  The next runs used layouts made by ``make final`` alone.

In run 13b nine of those pins still failed (2.642 ns). The branch runs
1.75 mm from an inverter of the smallest size to four coefficient registers
of lane group 3, which placement put beside the lanes that read them, far
from the logic that writes them. The repair before routing now splits every
wire longer than 800 um, and the branch is driven by a buf_4 over 560 um.
Run 13b was stopped after 27 checks, so that run 13c could start.

Run 13c passed every check. The lane group 3 coefficient registers then
held the worst register path (+0.272 ns), because the repeaters on their
inputs are of the smallest size, which the global-route estimate reads
about 0.3 ns faster than the extracted wires.

.. code-block:: text

   Startpoint: filter.group_block[3].lanes.control_fir2$_DFF_P_
   Endpoint: filter.group_block[3].lanes.coefficient[5]$_DFF_P_
     1  143.7408  0.3841  0.6012  8.7380 v rebuffer12138/X (sg13g2_buf_2)
     1  115.9884  0.5998  0.7101  9.4481 v max_length35487/X (sg13g2_buf_1)
                                  0.2724   slack (MET)
   SIGNOFF PASS kinross-1.2: 30 passed; not applicable: rebuilt, levels, faults, record

The clock balance stage now repairs setup on the extracted wires before its
hold repair, with a margin of 0.40 ns. It resized four cells, and run 13d,
on the layout of commit 7c87749, read +0.471 ns with hold and every
electrical limit unchanged. The worst path is still the coefficient
register's, followed by SRAM read paths into the bank capture registers
(+0.477 ns). Its figures, with run 13c's others, are those of
runs/signoff.csv.

3 Figures
=========

The table below follows the main figures through the runs. Setup and hold
are sign-off's, the worst over both modes and all corners.

=====  ============  ===========  ============  ============  ==========
Run    Setup (ns)    Hold (ns)    Power (mW)    Cell area     Pins kept
                                                (um2)
=====  ============  ===========  ============  ============  ==========
13a    +0.441        +0.066       143.24        2,873,371     no
13c    +0.272        +0.057       143.95        2,898,680     yes
13d    +0.471        +0.057       not run       not run       not run
=====  ============  ===========  ============  ============  ==========

In run 13a the worst setup slack was on the reset pin's 8 ns bound into the
bypass input of the sample reset's test-mode multiplexer (+0.441 ns), which
the reset tree had moved to the middle of the strip, 2.4 mm from the pin.

4 Not checked
=============

Runs 13b and 13d did not cover every check. The own checks ran on the layout
of run 13c (commit a97c6a8) and all passed: the floorplan and scan check,
the clock check at every corner and mode, the reset report, the scan shift
simulation, the views and their check (3,498 arcs), the failing copy, the
view comparison with release 1.0 (0 differences), and two abutted
instances on the models and flat. A clean clone of commit a97c6a8 rebuilt
run 13c's final DEF byte for byte. The equivalence proof of the routed
netlist of run 13b's layout (commit 80c4f0b), spares included, passed in
210 s.
