.. ==========================================================================
.. 16_release_1_3_first_layout.rst
.. First layout of release 1.3 and its power
.. ==========================================================================

======================================
Run 16: release 1.3, the first layout
======================================

1 Run
=====

Once sign-off's mutant and coverage checks had passed on release 1.3's RTL
(run 15), ``make final`` built release 1.3 from synthesis to GDS on eight
threads. The first attempt stopped in placement,
because the sample reset's tree needed six levels for its 1,709 pins within
the 1,200 um reach (the twelve slice enables added twelve pins), against a
bound of five. With the bound at six (commit e66806c) the flow ran through
in 8.0 minutes. Sign-off's power check, and its slack, electrical and clock
checks, then ran on the final layout in folders of their own. No whole
sign-off run was made.

.. image:: pictures/route_16.png
   :width: 100%

2 Power
=======

.. code-block:: text

   PASS  power  power_mw=115.85 on the run test=workload, mode func, corner typ_1p20V_25C
         internal 81.36, switching 34.45, leakage 0.04, clock 15.91,
         sequential 62.03, combinational 31.23, macro 6.69 (mW)

In the same way, ``--only power`` on release 1.2's release layout (run 14's
clean clone, a folder of its own) read 143.95 mW, equal to run 14.

===========================  ===========  ===========  ===========
Figure (mW)                  Release 1.2  Release 1.3  Saving
===========================  ===========  ===========  ===========
total, workload, typical     143.95       115.85       28.10
clock tree                   22.90        15.91        6.99
sequential                   78.47        62.03        16.44
combinational                35.90        31.23        4.67
SRAM macros                  6.68         6.69         -0.01
===========================  ===========  ===========  ===========

The saving of 28.1 mW equals the estimate of run 15 (28 mW in all). The
layout meets the goal of 125 mW and the aim of 120 mW. The saving by
measure, the slow corner and the ratio4096 run (``make power-variants``)
have not been read yet.

3 Timing and clocks
===================

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst filter.coefficient_a_high.memory/A_CLK 0.6853 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst filter.coefficient_a_high.memory/A_CLK 0.6853 ns (at most 0.5952)
   figures: setup_slack_ns=0.4326 hold_slack_ns=0.075724

   setup/func/slow  0.4326 ns, filter.coefficient_a_low.memory/A_DOUT[1] to filter.bank_capture[1]
   hold/func/fast   0.0763 ns, front.decimator[0].cic.comb_strobe[3] to
                    front.decimator[0].cic.comb_stage[3].slice_block[1].delay[1] (scan input)

Setup at the slow corner reads +0.433 ns against the aim of +0.471 ns, on
an SRAM read path into the bank capture registers, and hold at the fast
corner +0.076 ns against the aim of +0.057 ns. The CIC and accumulator paths
that run 15 named as risks do not lead. One SRAM clock pin's slew is over
its limit. Both point at the SRAM clock chains of the coefficient banks
after the clock balance stage, which sizes the chains' last buffers and now
also sizes register leaves and recovers power; the cause has not been
traced yet. The stage's log shows two chains short of their aim of 2.325 ns
(registers at 2.575 ns): the high halves of both coefficient banks reach
their pins at 2.392 and 2.407 ns, where release 1.2's stage put every SRAM
pin within 0.04 ns of its aim. The flow's own extracted view of the stage read +0.570 ns of
setup and +0.080 ns of hold.

4 Test targets
==============

The layout targets of ``make test`` then ran on this build, each once, in
the working checkout.

.. code-block:: text

   check-floorplan     PASS spare_flops: 60 spare flops, 0 on a chain, 0 on a clock
                       PASS scan_balance: chains 0 to 14 hold 1302 to 1303 flops, chain 15 holds 84
   check-route         PASS router violations and slack, slow and fast corners
   equivalence-routed  eqcheck: equivalent (exit 0) in 181 s, build/kinross_1_3/6_final.v
   scan                SCAN PASS: 16 chains, each shifted 256 cycles beyond its length
                       SCAN: the damaged chain 7 was caught by the trace and the simulation, as it must be
   early               PASS lock, exceptions, constrained, sdc

5 Not run
=========

The clock check, the reset report, the views and their checks, the whole
sign-off run and the power variants have not run on this layout, and the
SRAM clock pin slew stays open.
