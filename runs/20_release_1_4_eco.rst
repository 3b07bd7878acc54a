.. ==========================================================================
.. 20_release_1_4_eco.rst
.. Release 1.4's metal-only ECO, its checks and first sign-off
.. ==========================================================================

==========================================================
Run 20: release 1.4, metal-only ECO on release 1.3's layout
==========================================================

1 Run
=====

This run built release 1.4 for errata 2 and 3 (specification, section
18.1): the patch in eco/, its bench cases, the equivalence of its netlist
with release 1.3's before any layout work, the ECO stage on release 1.3's
final DEF, and a whole sign-off run of the result with every own check.
Release 1.3's final DEF was built again from the main sources first and
equals run 18's byte for byte (SHA-256 be293b14...), which the ECO stage
checks before it starts.

.. image:: pictures/eco_20.png
   :width: 100%

The picture shows the eight touched nets alone, over the area that holds
their pins with 40 um around it (about x 1,455 to 2,095 um and y 245 to
795 um). The two spares sit at the bottom, left of the middle, the drop
event comes in from its driver at the east, and the FIR2_LENGTH load enable
comes down from the top left.

2 Bench cases
=============

Each erratum case was run on release 1.3's RTL, in a copy of the sources
with the patched bench, and failed as listed below. On the patched RTL
every run of the bench passed.

=========================  ==============================================================
Case (run)                 Failing line on release 1.3's RTL
=========================  ==============================================================
clear of DROPPED at a      ``BENCH FAIL: drops: probe 16, 0 edges from the drop at cycle
drop (drops)               38167: STATUS 0x01002300 after a clear of DROPPED there,
                           DROPPED expected 1``
FIR2_LENGTH 64 to 32       ``BENCH FAIL: length_32: no bank pending 16450 cycles after
(swap)                     the pulse-parameter write``
FIR2_LENGTH 32 to 64       ``BENCH FAIL: length_back: no bank pending 16450 cycles after
(swap)                     the pulse-parameter write``
refused regeneration       ``BENCH FAIL: FIR2_LENGTH 32 under 40 taps: STATUS bit 11 is
(registers)                0, expected 1 (STATUS 0x00000000, cycle 107489)``
value held rewritten       ``BENCH FAIL: FIR2_LENGTH written with the value held: STATUS
(registers)                0x00001000, expected the bank cancelled and the generator busy``
=========================  ==============================================================

The length_back and value-held cases ran in copies that skip the step
before them, which fails first on release 1.3. The other new checks pass on
both RTLs, since release 1.3 is right there, and each failed once on a
broken copy (tests/README.rst in the patched sources lists the inputs): the
counter clears at the edge of their events, DROP_COUNT's saturation after
65,802 strobes, an own result against a pass-through word taken with
chain_out_ready low, the exact FIR1 and FIR2 clip cycles, and a trigger
that arrives before the ARM write. Mutants and coverage on release 1.4's
RTL with its bench are release 1.3's figures: 93.3% of all mutants and
95.0% of the control mutants caught, 100% of lines and 99.4% of branches.
Survivors 21, 23 and 94 survive, as in release 1.3. The drops run now
takes about as long as long_point, because DROP_COUNT saturates only after
65,536 drops at one result every 4R cycles, and sign-off notes that the
bench ran over its 40 s.

3 Equivalence before layout
===========================

``make RELEASE=1.4 equivalence-synth`` synthesized the patched RTL with
release 1.3's synthesis script and compared its netlist with release 1.3's
by sign-off's equivalence check, in a folder of its own:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 180 s
         fail registers: 2 of 19617 registers' next states differ from the
              synthesised netlist: registers.dropped, registers.pulse_write
   points.txt
         differs registers registers.dropped
         differs registers registers.pulse_write

Only the two changed cones differ, and no point is undecided, although the
flat synthesis rebuilt the block with another mix of cells (40 cell kinds
changed in count, 164,262 cells against 164,263). Release 1.1's
undecided multipliers do not arise, because here the multiplier cones keep
their function and the check decides them. The edit list applied to release
1.3's routed netlist then passed the same check against the patched RTL's
netlist (6 of 6 items, 78 s), before any routing.

4 ECO stage
===========

The stage held every net of release 1.3's final DEF as special wiring,
applied the edit list, routed the eight touched nets alone and spliced them
into a copy of the start (doc/metal_eco.rst). The figures below are the
stage's own reports.

.. code-block:: text

   nets: 185865 at the start, 185867 patched, 8 changed, 8 touched
   eco_check: PASS
   ECO: detailed route left 0 violations
   ECO: 0 antenna violations on the touched nets
   eco_netlist_check: PASS 350876 instances, 10 moved pins

   Layer       Removed um    New um  Removed    New
   Metal2            47.5      10.8       11     18
   Metal3           206.4      37.0        1     14
   Metal4           130.2    1451.0        2      1
   Metal5           445.2    1192.0        0      0

The touched nets gain 1,861 um of wire on balance, mostly on Metal4 and
Metal5. The drop event (net32084) lost its old Metal5 run and was routed
again to the spare, 891.6 um against 612.3 um. The stage took under a
minute: 14 s to hold the start, 19 s to route, 4 s to splice, and 20 s for
its byte, read-back and netlist checks. ``make RELEASE=1.4 eco-fails`` ran
thirteen damaged inputs, and each failed as it must.

5 Timing
========

Both releases' endpoint slacks were read on their corner SPEF at the slow
and fast corners in both modes (``make RELEASE=1.4 endpoint-compare``).
The worst endpoints are unchanged but for the slow corner's hold, which
moved by 2 ps:

=================  ===================  ===================  ===========================================
Mode and corner    Release 1.3 (ns)     Release 1.4 (ns)     Endpoint
=================  ===================  ===================  ===========================================
func, slow setup   +0.528               +0.528               lane_block[3].lane.partial_high[28]
func, slow hold    +0.167               +0.165               coefficient_b_low.memory/A_BM[62]
func, fast setup   +3.258               +3.258               back.buffer.stored[8]
func, fast hold    +0.073               +0.073               lane_block[2].lane.product[0]/SCD
shift, fast hold   +0.062               +0.062               back.pacer.entry_block[2].value[76]/SCD
=================  ===================  ===================  ===========================================

Inside the touched cones 23 endpoints moved by more than 5 ps. At the slow
corner in the functional mode registers.dropped lost 2.09 ns of setup
slack to the 870 um detour through its spare and keeps 1.400 ns, and
registers.pulse_write keeps 2.681 ns. The FIR2_LENGTH registers, behind the
longer load enable, lost up to 0.74 ns (least 2.663 ns), and the DROP_COUNT
registers, behind the longer drop event, 0.39 ns (least 1.926 ns). The
hold slack of registers.dropped grew by 1.12 ns. Outside them 256 endpoints moved by
more than 5 ps at the slow corner (333 setup or hold entries, up to 92 ps)
and 32 at the fast corner (36 entries, up to 25 ps). The least slack after
a loss is 0.432 ns at the slow corner.

``make RELEASE=1.4 endpoint-trace`` traced every one of them. Of the nets
whose extracted capacitance changed by more than 0.5 fF (100 at the slow
corner, 88 at the fast), each is a touched net or has a coupling capacitor
to one. Every moved endpoint has such a net on its launch, data or capture
path (324 of 333 entries at the slow corner, all 36 at the fast), or on an
input of a path cell that the path does not take (the other 9), whose
slew the timer carries to the cell's output. The largest change is
front.oscillator.stage_quadrant[6][0], 50.6 to 64.6 fF at the slow corner,
which carries the 92 ps move at registers.read_data[1]'s scan input, and a
clock leaf net (clknet_6_14__f_clock_quarter27024) gained 4.7 fF beside
the new wiring. Each check of the trace failed once on a damaged input
(``make RELEASE=1.4 endpoint-trace-fails``).

6 Sign-off
==========

The whole sign-off run of release 1.4 passed every check but the record,
for which runs/signoff.csv held no row yet:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
         base_layers, netlist, ports, pins, pin_order, outline, clock_tree: 0 changes
         layer/TopMetal1, layer/TopVia1, layer/TopMetal2, layer/TopVia2: 0 changes
         listed: 0 frozen.except names that match no change
         note: netlist: frozen.except allows 4 changes
   PASS  goals        11 of 11 items passed
         power_mw 114.64 (at most 125)
         cells_added 0 (at most 0)   cells_moved 0 (at most 0)
         nets_rerouted/min 8 (at least 8)   nets_rerouted/max 8 (at most 8)
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  drc          3 of 3 items passed (590 KLayout rules, 0 markers)
   PASS  antenna      1 of 1 items passed (0 nets break an antenna rule)
   ERROR record       runs/signoff.csv has no row for kinross-1.4
   SIGNOFF FAIL kinross-1.4 (not signed off): 30 passed; failed: record

A second whole run with ``--record`` wrote release 1.4's row and passed
every check (below).

Metal1 is not among the held layers, because the frozen item counts the
Metal1 enclosures of the vias that the touched nets lose and gain. A copy
of the configuration with Metal1 held (``--only frozen``, a folder of its
own) failed on exactly those:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 222 s
         fail layer/Metal1: 7 changes: _029774_ (Via1_YY new at 1531.68 537.78),
              _029775_ (Via1_YY gone from 1662.72 330.96), _060557_ (Via1_XY new
              at 1524.97 727.86), eco_dropped_next (Via1_XY new at 1534.09
              542.64), eco_pulse_write_next (Via1_XY new at 1662.86 330.96) and 2 more

The GDS XOR finds Metal1 unchanged all the same, since each of these
enclosures lies inside a cell's Metal1 pin.

.. code-block:: text

   PASS  lock, design 14 of 14, size, structure, placement, bench 16 of 16,
         grid, antenna, coverage, crossings, equiv 6 of 6, electrical 19 of 19,
         parasitics, slack 42 of 42, corners 12 of 12, frozen 12 of 12, macros
         11 of 11, exceptions, constrained 19 of 19, clocks 16 of 16, sdc 21 of
         21, power, drc 3 of 3, lvs 11 of 11, gatesim 24 of 24, routing, rtl
         7 of 7, mutants, ir, goals 11 of 11
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kinross-1.4: 30 passed; not applicable: rebuilt, levels, faults, record

   figures: setup_slack_ns=0.528948 hold_slack_ns=0.064176 power_mw=114.64
            cell_area_um2=2.8856e+06 wire_length_um=7.9563e+06 nets_rerouted=8
   setup/func/slow   0.52895 ns, lane_block[3].lane.sample[15] to partial_high[28]
   hold/shift/fast   0.064176 ns, scan_in[13] to back.pacer.entry_block[2].value[76]
   ir                0.441 mV (0.037%)
   mutants           93.333% (28 of 30), control 95% (19 of 20)

The run took 49 minutes on eight jobs, beside release 1.4's own checks.
Power is 0.72 mW below release 1.3's 115.36 mW. The workload's
configuration writes FIR2_LENGTH, which in release 1.4 starts the generator
again, so the run's bank swaps fall at other times: the four bank SRAMs
draw 1.00 mW less (banks B 1.29 to 0.60 mW each, banks A 0.004 to 0.19 mW
each), and the clock tree 0.08 mW more, by sign-off's power report of each
release.

7 Own checks
============

Every own check passed on release 1.4's final layout, each in a make call
of its own after the first sign-off run:

.. code-block:: text

   check-floorplan      check_floorplan: 0 check(s) failed on build/kinross_1_4/6_final.odb
   check_clocks         check_clocks: every mode and corner passed
   report-resets        report-resets: every mode and corner passed
   scan                 SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
                        SCAN: the damaged chain 7 was caught by the trace and the simulation
   check-views          check_views: 3 models, 3498 arcs compared, 0 failed (largest 0.27 %)
   check-views-fails    VIEWS: the moved arc was caught, and no other, as it must be
   compare-views        compare-views: PASS, 0 differences
   abutment-flat        abutment_table: 0 groups with the models optimistic beyond the limit
   equivalence-routed   eqcheck: equivalent (exit 0) in 223 s
   mask-list            PASS: no base layer and no held layer differs
   mask-list-fails      MASK LIST: the moved cell was caught on the base layers
   endpoint-trace-fails endpoint trace: 0 damaged inputs not caught as expected

The scan check first failed, because it looked for a chain report in
release 1.4's build folder, which has no placement stage. Release 1.4 keeps
release 1.3's chains, since the ECO moves no scan pin, so the check now
reads release 1.3's report, and it passed. The mask list names Via1 to
Metal5 (integration notes, section 9). Metal1 does not differ, and neither
does any base layer or TopVia1 and above.

8 Not run
=========

The kit's extra DRC rule sets have not run on release 1.4's GDS. On
release 1.3's they took 4 h 42 min on one core (run 19), so they need a
slot of their own, with no sign-off run beside them. Power at the slow
corner and on the ratio4096 run was not measured again for release 1.4.
