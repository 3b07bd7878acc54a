.. ==========================================================================
.. 23_release_1_5_layout.rst
.. Release 1.5: mends, new layout, checks and sign-off runs
.. ==========================================================================

==================================================
Run 23: release 1.5, layout and sign-off runs
==================================================

1 Mends and failing cases
=========================

The main sources took release 1.4's patch (commit 0cf5d24), and the two
mends of release 1.5 followed (specification, sections 19.1 and 19.2). The
bench cases for both were written from the documents, and each was run on
release 1.4's RTL (0cf5d24's register_port.sv, point_control.sv and
kinross.sv) and on the mended RTL. On release 1.4's RTL they fail with:

.. code-block:: text

   resets run, first failing line:
   BENCH FAIL: write of NCO_FREQUENCY at config_clk 40 ns, sample_rst_n falling 2 cycles
   after the perform edge: NCO_FREQUENCY reads 0x00000000 after the reset with config_ack
   120.000 ns after edge 1, expected 0xe70349da

   config_ack rose 120.000 ns after edge 1, with the sample domain in reset from 50.000
   to 126.000 ns

   strobes run, strobes_replace:
   %Error: point_control.sv:362: Assertion failed in kinross_tb.dut.back.points
   (with the RTL's assertions off)
   BENCH FAIL: strobes_replace: point 1: data 0x3f61cb6a3fbfa248 tag 0x78 left in cycle
   5530, before the point's last output is produced in cycle 5724
   BENCH FAIL: strobes_replace: point 1 (cycle 5530): expected data 0x3f203d25c004a1e8
   tag 0x78, seen data 0x3f61cb6a3fbfa248 tag 0x78

With failures left to run on, the sweep lost writes at offsets 2 to 11 (40
ns) and 24 to 34 (100 ns) and returned the old value of reads at offsets 1
to 11 and 22 to 34, counted in sample_clk cycles from the perform edge. On
the mended RTL every case passes. Sign-off's faults check plants the
register port and the point control of release 1.4 in copies of the
project, and the bench failed on each (``faults 2 of 2 items passed``,
472 s).

The first mend of the register port cleared the acknowledge synchronizer
through a gate of both resets. The placement stage then stopped, because
the reset tree script takes every reset root to be a test-mode multiplexer
or a port (``reset_tree: _023413_ drives 2 reset pins but is no test_mode
multiplexer``). sample_rst_n now clears the synchronizer straight from its
pin (commit b133556), where the script takes it with the synchronizers'
other port pins. Sign-off's crossings check on the placed layout passed
with that reset path (``crossings 6 of 6``).

The unit bench of the control units still expected release 1.3's function
of the two errata that release 1.4 fixed, and failed 19 times on the main
sources. It now connects the register port's reset pin and expects release
1.4's function, and passes.

2 Layout
========

``make final`` built release 1.5 from synthesis to GDS on eight threads
(164,338 cells after synthesis, 19,617 registers). The clock tree stage put
nine delay cells at the config_clk root, from a mean arrival of 0.699 ns to
2.455 ns on the placement estimate, and the clock balance stage read 2.544 ns
on the routed wires, within half a cell of its 2.45 ns target, and kept
them. The first clock balance run stopped, because the stage's new settings
were added while make ran and the running make had not read them. It ran
again once the earlier stages, whose inputs had not changed in content,
were marked current. The router ended with no violation.

.. image:: pictures/route_23.png
   :width: 100%

A clean clone of commit a202791 built the same layout byte for byte in
706 s (final DEF SHA-256 4b392d7b..., run 24).

The clock check read both clocks inside the window at the slow corner in
both modes:

.. code-block:: text

   Clock          Sinks  Earliest    Latest      Skew       Registers      Mean
   sample_clk     19540     2.299     2.651     0.352     2.496-2.651     2.584
   config_clk        84     2.538     2.578     0.041     2.538-2.578     2.543
   check_clocks: every mode and corner passed

Every own check then passed on the final layout, in the own-check loop of
``make signoff`` on the main build:

.. code-block:: text

   check-floorplan      check_floorplan: 0 check(s) failed on build/kinross_1_5/3_place.odb
   check_clocks         check_clocks: every mode and corner passed
   report-resets        report-resets: every mode and corner passed
   scan                 SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
                        SCAN: the damaged chain 7 was caught by the trace and the simulation, as it must be
   check-views          check_views: 3 models, 3501 arcs compared, 0 failed (largest 0.47 %)
   check-views-fails    VIEWS: the moved arc was caught, and no other, as it must be
   compare-views        compare-views: PASS, 0 differences
   abutment             abutment slow, typ and fast: PASS
   abutment-flat        abutment_table: 0 groups with the models optimistic beyond the limit
   equivalence-routed   the routed netlist proved equal to the RTL in 158 s

Between two abutted instances, flat from the routed netlists, setup is met
by +0.322 ns at the slow corner, against +1.623 ns in release 1.4. The
worst path is the trigger pass-through: the placer put the register
front.capture.trigger_pin at x 3,475 um, 3.2 mm from the trigger pins at
x 308 um (release 1.3's layout had it at x 379 um), so the path from one
instance's register to the other's crosses the strip twice, through about
3 ns of repeaters on each side. It is met, the port budgets hold, and the
models agree with the flat timing within 0.079 ns. Holding the trigger and
strobe pin registers at their pins would restore the margin, and needs a new
layout.

3 Sign-off runs
===============

Sign-off's slack, clocks, electrical and power checks on the final layout
(``--only``) passed:

.. code-block:: text

   PASS  electrical   19 of 19
   PASS  slack        42 of 42
   PASS  power        4 of 4
   PASS  clocks       16 of 16
   figures: power_mw=115.45 period_ns=8 setup_slack_ns=0.51506 hold_slack_ns=0.036661

The worst hold path is a scan input to a register of the NCO in shift mode
at the fast corner (scan_in[14] to front.oscillator.stage_vector[5][24],
+0.037 ns), and the worst in the functional mode the bank data to a
coefficient SRAM (+0.049 ns at the fast corner). Both are inside the
block's own repair margin, and release 1.4's were +0.064 and +0.073 ns.

The first whole sign-off run on the main build, with ``--record``, ran
beside the kit's extra DRC rule sets on the same GDS. It passed 17 checks
(lock, design, size, placement, structure, grid, antenna, crossings, bench,
equiv 6 of 6, macros, frozen 4 of 4, parasitics, electrical, slack,
corners, coverage with 100.0% of lines and 99.5% of branches) and was then
killed by the kernel when the machine ran out of memory (``Out of memory:
Killed process ... (python3) ... anon-rss:14181156kB``). The extra DRC run,
which held about 19 GB, was stopped as well, and has not run again on
release 1.5's GDS.

Sign-off's figures of release 1.5 were then recorded with ``--record`` by
the checks that give them, with the own checks and release 1.1's rebuild beside it:

.. code-block:: text

   PASS  size, placement, bench 16 of 16, slack 42 of 42, power 4 of 4,
         constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16, sdc 21 of
         21, routing, goals
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=164039 cell_area_um2=2.8983e+06 wire_length_um=7.9212e+06
            power_mw=115.45 setup_slack_ns=0.51506 hold_slack_ns=0.036661

Run 24 ran the whole sign-off command under the release bars.

Release 1.1's open equivalence item was tried again in release 1.1's
rebuild (``make rebuild-1.1`` in run 22's clone, byte for byte as recorded,
then ``signoff run --only equiv``, four jobs), with sign-off 1.6d as in runs
18 and 19. It left the same 504 registers undecided, in 823 s:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 823 s
           error registers: 504 of 19603 registers' next states are undecided:
                 filter.group_block[1].lanes.lane_block[2].lane.partial_high[10], ...

4 Release 1.4 against release 1.5
=================================

==========================================  ===========  ===========
Figure                                      Release 1.4  Release 1.5
==========================================  ===========  ===========
setup slack, func, slow corner (ns)         +0.529       +0.515
hold slack, worst mode and corner (ns)      +0.064       +0.037
power, workload, typical corner (mW)        114.64       115.45
clock tree power, workload (mW)             15.50        16.29
sample_clk insertion, slow corner (ns)      2.277-2.634  2.299-2.651
config_clk insertion, slow corner (ns)      1.108-1.128  2.538-2.578
cells after synthesis                       164,256      164,338
==========================================  ===========  ===========
