.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ==========================================================================

===================================
Kinross-PRD receiver: design review
===================================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
timing, area and power budgets. Each finding below was shown with a failing
case. The plan and this specification were then corrected, and no requirement
was eased. A second reading of the plan added the cases of section 3.

2 Findings
==========

The findings are listed below in order of severity, with the fix and the test
or run that covers each. Bench runs are named by their plusargs (see the
testbench description).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - With chain_out_ready registered at its pin, a word offered in the
       cycle in which ready falls is overwritten and lost, and one word is
       sent twice when ready rises again.
     - serious
     - The output register's hold enable comes from the chain_out_ready pin
       without a register. A two-entry buffer behind chain_in lets
       chain_in_ready stay a register, one cycle behind.
     - bench run ``test=chain`` (random ready gaps and chain_in traffic,
       every word scoreboarded) and the column simulation
   * - 2
     - A write whose request has reached the sample side when config_rst_n
       falls is performed with cleared address and data. A read whose
       acknowledge is in flight when sample_rst_n falls returns cleared data.
     - serious
     - Held address, data, write flag and read data have no reset. Only the
       request and acknowledge levels are cleared. The interface
       specification gives the outcome for each handshake cycle.
     - bench runs ``test=resets`` (each reset in every cycle of a write
       and a read) and ``test=traffic_resets``
   * - 3
     - An asynchronously asserted reset can drop chain_out_valid,
       chain_in_ready, trigger_out or strobe_out between clock edges, which a
       live neighbour may see half-changed.
     - serious
     - The whole sample domain takes a reset synchronized on both edges, so
       every register changes only at a clock edge. sample_clk runs during
       reset.
     - bench run ``test=chain_reset`` (reset at random offsets within the
       cycle, with checks that the outputs change only at clock edges)
   * - 4
     - A FIR2 pass streamed back to back at R = 8 leaves each group without
       FIR1 slots for 64 cycles, and holding the waiting CIC outputs takes
       about 3,000 flops.
     - serious
     - Stream steps take every other cycle between the window edges, so FIR1
       work never waits for more than two CIC outputs. A four-entry buffer
       per channel holds them.
     - bench run ``test=workload`` (16,000 tap-products per 1,000 cycles),
       the lag assertion in the filter engine, and the schedule model
   * - 5
     - Each instance passes the trigger north one cycle later, so in
       continuous mode the four ports opened and decimated on different
       samples.
     - moderate
     - GATE_DELAY applies in both modes and restart happens at the first
       delayed trigger. The chip sets GATE_DELAY to a base value plus 3 - k.
     - FIGURE trigger_gate_cycles in ``test=workload``, and the column
       simulation
   * - 6
     - With field g at bits 18g to 18g + 17, groups 2 and 3 read their
       coefficients from the low SRAM up to 2.7 mm away.
     - moderate
     - Each SRAM word holds the fields of the groups above it, from bit 0.
     - placed timing of the coefficient paths (run records)
   * - 7
     - With a point starting only at a pass, POINT_LENGTH = 1 and a strobe
       every 32 cycles aborted every point.
     - moderate
     - A point without a pending bank starts at the first FIR2 output whose
       inputs reach the strobe's block. The specification gives the shortest
       strobe spacing at which every point completes.
     - bench run ``test=strobes`` (lengths 1 and 4 at the shortest
       spacing, with and without a pending bank)
   * - 8
     - A pulse-parameter write in the cycle in which a pass takes the pending
       bank restarted the generator on the bank just made active.
     - moderate
     - The write cancels the pending bank and the swap of a pass that starts
       in the cycle after its performing edge (specification, section 4),
       and the generator targets the bank that is idle afterwards.
     - bench run ``test=swap``
   * - 9
     - A tag that counts drops must be stored with each result, which the
       64-bit buffer word has no room for.
     - moderate
     - The tag counts delivered results. Drops go to a saturating counter and
       a sticky status bit.
     - bench run ``test=drops``
   * - 10
     - The early SRAM clock alone cannot meet the SRAM input hold of 1.03 ns
       at the slow corner.
     - moderate
     - The SRAM clock is taken 0.2 to 0.3 ns early (0.3 to 0.4 ns until run
       08) and about 0.3 ns of delay cells is budgeted on each written input.
     - sign-off timing of run 09: hold met in both modes at every corner,
       +0.027 ns at worst
   * - 11
     - The block took the whole IR-drop limit, which the chip's TopMetal2 grid
       adds to.
     - moderate
     - The limit stays 3% from the block's TopMetal1 pins. The grid is sized
       for 2%, and the integration notes leave 1% to the chip.
     - sign-off ir figure of run 09: 0.05% with ideal feeds on every
       TopMetal1 strap
   * - 12
     - result_fifo at x = 2.94 mm left a 31 um channel after history_test.
     - minor
     - result_fifo starts at x = 2.95 mm.
     - the floorplan check in CI

3 Further cases
===============

The cases below came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The strobe reaches instance k one cycle later than instance k - 1, so
       the four ports would start the same point on different outputs, or
       swap banks a pass apart.
     - serious
     - STROBE_DELAY delays the strobe inside the instance, set to 3 - k by
       the chip. The strobe is stamped with a CIC block, the same in every
       instance.
     - column simulation (four instances give bit-identical results from
       the same ADC words)
   * - C2
     - The outputs of a pass come a few cycles apart, so two points of
       length 1 could reach the ratio unit four cycles apart.
     - moderate
     - The outputs of a pass wait in a G-entry buffer and are released one
       every 4R cycles.
     - bench run ``test=strobes`` (strobes at the shortest spacing)
   * - C3
     - With an asynchronous reset on the logic behind the chain's pin
       registers, a partly cleared result could leave as valid.
     - serious
     - The whole sample domain uses the reset synchronized on both edges
       (finding 3).
     - bench run ``test=chain_reset``
   * - C4
     - A pulse-parameter write between a strobe and its pass left open
       whether the point used the old or new bank.
     - moderate
     - The write also cancels the swap that the strobe requested. The point
       still counts from that pass, with the active bank.
     - bench run ``test=swap``
   * - C5
     - A sample-domain reset while the master still holds config_req after
       config_ack made the sample side perform the access again.
     - moderate
     - The config side holds config_ack until config_req falls and issues no
       new request until then.
     - bench run ``test=resets``
   * - C6
     - Horizontal Metal5 straps over the core, joined to the Metal1 rails that
       run under them, fill Metal2 to Metal4 with via stacks along each strap
       and leave the global router no vertical track across the strip there.
     - serious
     - The rails climb straight to the TopMetal1 straps. Metal5 carries
       supply over the SRAMs only.
     - run 01 (global routing without overflow); sign-off ir figure of
       run 09 (0.05%)

4 Release 1.1
=============

The plan of release 1.1 (clipping status, the CIC fix and spare cells, by ECO
on release 1.0's routed database) was read against the requirements, the
released RTL and flow, and sign-off's notes. The findings are listed below
with the fix and the test or run that covers each. Run 10 is the sign-off of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 13
     - The CIC output stage tests the rounding carry before the underflow,
       so at R = 8 and CIC_SHIFT = 14 a comb output of -2^37 - 1 gives
       +2^23 - 1 where the model gives -2^23. Every scaled value in
       [-2^23 - 0.5, -2^23) does this (fault of release 1.0).
     - serious
     - The underflow is tested first, in the patch of release 1.1. Release
       1.0 lists the fault as an erratum (specification, section 14.1).
     - bench run ``test=cic_window``, which fails on release 1.0's RTL and
       passes on release 1.1's; sign-off's bench and gate simulation of run 10
   * - 14
     - Clip flags taken beside the held lane results stay 1 after the host
       disarms, and after sample_rst_n set the bit again at once.
     - serious
     - Each stage sends a one-cycle event qualified by the strobe of the
       output that it completes, through registers reset by sample_rst_n.
     - bench run ``test=rounding``: clears after disarming and after each
       reset read 0, a clear in the cycle of a clip reads 1; every STATUS
       read judged against the model
   * - 15
     - Spare scan flops with tied clocks fail the project's scan check, which
       wants every scan flop on a chain with its SE on scan_en.
     - serious
     - Spares are named spare_*, and the floorplan and scan check leaves that
       pattern out with its reason, counts the spares and fails if one sits
       on a chain or a clock.
     - ``make RELEASE=1.1 check-floorplan`` in run 10
   * - 16
     - A new flop on a late buf_2 leaf adds about 41 ps and can take the
       leaf's sinks past the insertion window, and the frozen tree forbids
       resizing.
     - moderate
     - A new register joins a near leaf with room under the fanout limit that
       arrives by 2.60 ns at slow, one new register a leaf, and every sink of
       each touched leaf is read after routing.
     - ``make RELEASE=1.1 check_clocks`` at every corner and mode, and
       sign-off's clocks check in run 10
   * - 17
     - The final stage fills every empty site, so the new cells cannot be
       legalized.
     - moderate
     - The ECO removes the fill first and fills again at the end.
     - sign-off's frozen check in run 10 (fill not counted as moved)
   * - 18
     - The cells_added goal left out hold cells, antenna diodes, the spares'
       tie cells and the repeaters on event nets of up to 3.5 mm.
     - moderate
     - The goal is derived from every kind of added cell (specification,
       section 14.6) and confirmed by a trial ECO run.
     - sign-off's goals check in run 10

5 Release 1.2
=============

The plan of release 1.2 (release 1.1's function laid out from synthesis to
GDS in release 1.0's outline, with its pins and pin order) was read against
the requirements, the repository at release 1.1 and sign-off's notes. Six
faults were shown, and the plan was corrected before the work. They are
listed below with the fix and the test or run that covers each. Run 13 is
the release run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 19
     - Once the main sources hold release 1.1's function, neither earlier
       release can be rebuilt. The patch of release 1.1 no longer applies to
       them, release 1.0's layout stages would read scripts that release 1.2
       changes, and no digest of either final layout is committed to compare
       a rebuild with.
     - serious
     - Each earlier release is built from its own commit with that commit's
       scripts, in a copy under build/. The SHA-256 digest of each final DEF
       is committed, and make compares the rebuild with it.
     - ``make rebuild-1.0`` and ``make rebuild-1.1`` in run 12, both byte
       for byte, and again in the release run
   * - 20
     - Spare groups placed before global placement stop the scan stitch,
       because a spare scan flop with its clock tied low has no clock port.
       A spare flop that is dont_touch also stops the tree builder.
     - serious
     - The stitch leaves ``spare_*`` out by name, for the reason that the
       floorplan and scan check gives. The spare flops get dont_touch only
       after the clock tree.
     - the flow through the clock tree in CI, and the floorplan and scan
       check, which counts 630 spare cells and 60 spare flops
   * - 21
     - The frozen start of release 1.2 had no core, and its checks read
       release 1.0's build (the base of the view comparison and the base
       netlist of the clock check), so a clean checkout could not sign it off.
     - serious
     - A committed start DEF holds release 1.0's die, core rows, SRAM macros
       and pins, the view base is committed, and the clock check of release
       1.2 compares with no earlier netlist.
     - ``make signoff`` for release 1.2 from a clean checkout with no build
       of release 1.0 (run 14)
   * - 22
     - The extra DRC run and the third attempt at release 1.1's equivalence
       item had no slot of time or memory. Part 0 of the extra rule sets
       holds 181 rules at about 87 s a rule, or about 4.4 hours, and a
       sign-off run beside it takes over 30 GB.
     - moderate
     - Each gets a slot of its own with a wall-clock bound and raised
       time-outs, and no sign-off run beside it. Release 1.1 is judged
       under the release bars only by a whole ``--release`` run.
     - run 12 for the equivalence attempt (3,744 s in a slot of its own,
       1.6 GB). The extra DRC runs (``make drc-extra``, time-outs times 8,
       one core, no sign-off run beside them): release 1.2's GDS in run 15 (5 h
       59 min) and release 1.3's in run 19 (4 h 42 min, largest process
       17.9 GB), no marker in either.
   * - 23
     - The reset trees would have been rooted at the synchronizers. The
       output of each synchronizer has one load, its test-mode multiplexer,
       and every register reset pin is driven from that multiplexer.
     - moderate
     - Each tree is rooted at the output of its test-mode multiplexer, found
       by query from the reset pins, and removal is reported in shift mode
       as well.
     - ``make report-resets`` at every corner in both modes in the release
       run
   * - 24
     - CI would have kept placing and routing release 1.0, so no landing of
       release 1.2 was placed, routed or proved in CI.
     - moderate
     - CI runs release 1.2's flow and proves its routed netlist, spares
       included, equal to the RTL.
     - CI's log in a clean clone (run 14)
   * - 25
     - The power goal was planned as a bar of 120 mW while its estimate
       counted a saving from SRAM enables that release 1.2 already drives by
       access (an idle bank draws 0.004 mW a macro), so a layout that saves
       14% would fail sign-off on a figure that the estimate did not support.
     - serious
     - The SRAM measure is dropped, each measure gets its own estimate from
       the measured power table, the bar is power_mw at most 125 mW (13%
       below 143.9 mW) and 120 mW is an aim judged in the run record.
     - the power table by unit and cell class before and after (run 15 for
       release 1.2, run 17 for release 1.3), each measure's saving against
       its estimate (run 17: 28.6 mW against 28 mW estimated, 115.36 mW),
       and the goal in release 1.3's configuration
   * - 26
     - Decoding the top working bit from CIC_RATIO, about 3 mm away in the
       register file, and sign-extending ahead of the shifter would put a
       decode and a 45-bit select in series with the CIC flag path, release
       1.1's worst path class.
     - serious
     - The slice enables are registered inside each decimator while it is
       disarmed, and the sign extension is applied where the last comb stage
       loads, once per R cycles, so the scale and flag registers read local
       registers (specification, section 17.1).
     - the worst paths into the CIC scale and flag registers at the slow
       corner on sign-off's parasitics: +0.939 ns from CIC_SHIFT in release
       1.3's final layout against +0.893 ns in release 1.2's (run 17)
   * - 27
     - Release 1.2's latest sink arrives at 2.640 ns against the 2.7 ns
       window, so a smaller trunk, spine or quarter buffer moves every sink
       out of the window, and a new gate adds its own delay under the root.
     - moderate
     - The trunk, spine and quarter buffers keep their sizes. Only register
       leaves are sized down, within the band and the leaf slew limit, and
       the clock gates are moved to their registers before the tree is
       built (specification, section 17.4).
     - the clock check at every corner and mode (run 17: 2.275 to 2.634 ns
       at the slow corner), and the clock tree's power before and after
       (22.72 and 15.05 mW, run 17)
   * - 28
     - The locked bench runs only R = 8 and R = 4,096, where every upper
       slice is off or every one is on, so a wrong slice threshold wraps the
       outputs at the ratios between and no bench run fails.
     - serious
     - The decode is proved for every R from 8 to 4,096 against the full
       84-bit datapath, with wrong variants that must fail, and six runs on
       both sides of every threshold come from case files of their own
       (Kinross-PRD tests, section 7). The mutant and coverage checks run on
       the new RTL before layout work, and a survivor gets a better test.
     - ``make unit-test`` (tests/unit/cic_slices_run.sh), ``make slices``
       with its failing form, and the mutant report of release 1.3

6 Release 1.3 as landed and release 1.4
=======================================

Release 1.3's RTL was read against the interface specification and the
specification, and its register file was simulated alone. The RTL agreed
with the documents everywhere read, and two faults of the specification
were shown, which release 1.4 fixes as errata 2 and 3 (specification,
section 18.1). The plan of release 1.4, a metal-only ECO on release 1.3's
routed layout, was then read against the requirements, release 1.1's ECO and
sign-off's notes. The findings of both readings are listed below with the
fix and the test or run that covers each. Run 21 is the release run of
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 29
     - A clearing write of STATUS.DROPPED at the edge of a new drop wins, so
       DROPPED reads 0 and the host is told that nothing new was lost.
     - moderate
     - The set wins for DROPPED, as for the clipping bits (erratum 2).
     - the drops run's probes at the edge of a drop, which fail on release
       1.3's RTL (run 20)
   * - 30
     - A FIR2_LENGTH change between generation and arming leaves the banks
       laid out for the old length, with no status bit and no regeneration.
     - serious
     - Every taken FIR2_LENGTH write is a pulse-parameter write, and points
       strobed before the new bank is pending have undefined results
       (erratum 3).
     - the swap run's changes from 64 to 32 and back, which fail on release
       1.3's RTL (run 20)
   * - 31
     - The integration notes named release 1.2 in their opening and release
       1.3 in section 8, gave release 1.0's power as the block's, and
       described a held operand where the RTL forces a zero addend.
     - moderate
     - The notes name one release, give its clock and power figures in
       sections 3 and 4, and describe the zero addend.
     - the integration notes of release 1.4
   * - 32
     - A detailed route of the whole block after the ECO moves nets that the
       patch does not touch (692 in release 1.1's run 10).
     - serious
     - Every other net is held as special wiring in a session from the DEF,
       the touched nets are routed alone and spliced into a copy of the
       start, and the goal bounds the rerouted nets at exactly the touched
       count.
     - the frozen item's nets_rerouted of 8 against the stage's list of 8,
       and the ECO stage's byte check with its failing inputs (runs 20
       and 21)
   * - 33
     - An antenna repair would need a diode, which a metal-only ECO cannot
       add.
     - moderate
     - The router cures antennas by layer jumps alone, and the stage stops
       before writing if a touched net still breaks a rule or a cell is
       added.
     - sign-off's antenna item and the frozen base layers (run 21), and the
       stage's antenna case with the kit's ratios cut to 1/100
   * - 34
     - After a refused regeneration the host rule "wait for GENERATOR_BUSY
       to fall" reproduces erratum 3.
     - serious
     - The host strobes only after BANK_PENDING rises, and GENERATOR_REFUSED
       after a FIR2_LENGTH write means that the active bank does not fit L2.
     - the registers run's refused regeneration (FIR2_LENGTH 64 to 32 under
       a 40-tap response), which fails on release 1.3's RTL (run 20)
   * - 35
     - A FIR2_LENGTH write of the value held cancels a good pending bank.
     - moderate
     - The interface specification states it as the outcome, a change from
       release 1.3, since a compare would need more cells than a spare
       group holds.
     - the registers run's rewrite of the value held while a bank is
       pending, which fails on release 1.3's RTL (run 20)
   * - 36
     - The sign-off configuration could not measure what the plan keeps: the
       clock tree's wires, the layers above the routing, the netlist outside
       the two cones, and timing away from the touched cones.
     - moderate
     - The frozen item keeps the netlist with the two spares and two
       registers excepted by name, the clock tree and four named layers,
       and the run record sets both releases' endpoints side by side and
       traces every move beyond 5 ps outside the touched cones.
     - the frozen item in the release run (run 21), and the endpoint report
       and trace (run 20)

7 Release 1.5
=============

Release 1.4's register port was read against the interface specification's
handshake and reset outcomes at config_clk periods of 40 to 100 ns, its
point control against the specification's rules for aborts, and the clock
check against the insertion window. Three faults were shown, each with a
failing case, and release 1.5 fixes them in a new layout. Reading the fix of
the register port showed one more case, which stays as a known weakness.
The findings are listed below with the fix and the test or run that covers
each. Run 24 is the release run of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 37
     - A sample-domain reset after the sample side performs an access and
       before config_ack rises clears the written register and the
       acknowledge level, but the config side's synchronizer still holds
       the level. config_ack rises, during the reset at 40 ns, and the
       write is lost.
     - serious
     - sample_rst_n clears the acknowledge synchronizer from its pin, the
       request level stays high until the sample side performs the access
       again after the reset, and the read data is taken at every edge until
       config_ack rises. Interface 3.2 gives the new outcomes.
     - the resets run's sweep of a minimum-length sample_rst_n over every
       cycle from the perform edge to config_ack, for a write and a read,
       at config_clk 40 and 100 ns, which fails on release 1.4's RTL (run
       23), and the bench's check that config_ack never rises while the
       sample domain is in reset
   * - 38
     - A fall of sample_rst_n inside the setup window of the edge at which
       config_ack would rise reaches config_ack and the request level by
       separate paths.
     - minor
     - Each outcome of the two registers is safe but one: a request kept
       with config_ack falls at the next edge, and at config_clk periods
       above 64 ns the sample side can perform that access once more after
       its reset. Listed as a known weakness (specification, section 15.3).
     - reading of the RTL; the bench cannot place a reset inside a setup
       window
   * - 39
     - An abort whose replace lands in the cycle before a release of the
       aborted point's first output leaves head_due set from the old head,
       and the new point starts summing at that output.
     - serious
     - head_due compares the released count, head and queue of the next
       edge, so every push, replace and pop that changes the head is
       compared with its own first output. The compare holds in every
       cycle, by an assertion.
     - the strobes run's case ``strobes_replace`` (the second strobe 306
       cycles after one on a pass boundary), which fails on release 1.4's
       RTL (run 23), and the assertion ``head_due_matches``
   * - 40
     - config_clk reached its registers 1.11 to 1.13 ns after the pin at the
       slow corner, outside the insertion window, while the clock check
       held the window for sample_clk alone and the documents claimed it
       for every sink.
     - moderate
     - Delay cells at the config_clk root, set at the tree and again on the
       routed wires, and the clock check holds the window for both clocks.
     - the clock check at the slow corner in both modes (run 23: config_clk
       2.538 to 2.578 ns)

8 Release 1.6
=============

The lane timing measurement of run 25 ran release 1.5 at every LANES value
and found that it delivers no correct result at ``LANES = 8``. Every cast
and compare of a count derived from LANES was then read at ``LANES = 4`` to
20, and a lint run at each value flagged constant compares. The finding is
listed below with its fix and cover. Run 26 is the release run of release
1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 41
     - Point control's head tests compare a slot number with the queue's
       entry count cast to the slot number's width. At ``LANES = 8`` the
       count, 8, reads as zero in three bits, so the head's first output
       and length read as zero and no point gives its result.
     - serious
     - The tests compare in one bit more than a slot number. No other
       count derived from LANES exceeds its width at any accepted value.
       The netlist at ``LANES = 16`` is unchanged.
     - ``make bench-lanes-8`` (twelve runs at ``LANES = 8``, each of the
       eleven that check results failing on release 1.5's point control),
       ``make lane-timing`` at every LANES value, and the assertion
       ``head_due_matches``
