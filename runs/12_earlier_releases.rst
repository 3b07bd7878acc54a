.. ==========================================================================
.. 12_earlier_releases.rst
.. Rebuilds of releases 1.0 and 1.1 and release 1.1's equivalence item
.. ==========================================================================

=====================================================
Run 12: earlier releases rebuilt, equivalence retried
=====================================================

1 Rebuilds
==========

Once the main sources took release 1.1's function (commit 9cc2b60), both
earlier releases were rebuilt from their own commits with ``make
rebuild-1.0`` and ``make rebuild-1.1`` on commit 5beddd5, one after the
other on eight threads. Each unpacks its commit into build/, makes it there
with that commit's scripts and compares the final DEF with the digest
committed in flow/releases/.

.. code-block:: text

   build/kinross/6_final.def: OK
   rebuild-1.0: the final layout equals the recorded one byte for byte
   build/kinross/6_final.def: OK
   build/kinross_1_1/6_final.def: OK
   rebuild-1.1: the final layout equals the recorded one byte for byte

The table below gives the time of each rebuild.

============  ==========  ======================================  =======
Target        Commit      DEFs compared                           Time
============  ==========  ======================================  =======
rebuild-1.0   7887d3a     release 1.0 (run 09)                    9.5 min
rebuild-1.1   a48cd6b     release 1.0 (run 09), 1.1 (run 10)      14.8 min
============  ==========  ======================================  =======

2 Release 1.1's equivalence item
================================

Sign-off's equivalence check leaves 504 registers of release 1.1 undecided,
the 12 x 18 partial products of nine lanes and the test mixer's products.
The ECO copies the cones of changed registers by name and keeps release
1.0's gates wherever its own bounded proof cannot match a cone of the
resynthesized netlist. Resynthesis builds these multipliers with another
structure, so the check compares two structures of each product. Three
attempts were made, and none decided the item.

1. Copying the resynthesized cones of the products as well, in a trial of
   the ECO stage before run 10, added 19,478 cells and missed setup by 2.74 ns, so the ECO keeps
   release 1.0's gates there.
2. Synthesis like release 1.0's choices. Release 1.0's synthesis was run
   again with a report of its choices (its netlist unchanged by the report,
   and equal to the build's at four threads as at eight), and the patched
   RTL was synthesized with that report as a guide. Synthesis followed 285
   of 321 operators. Of the 36 that it built anew, 18 are 30 bits wide, the
   12 x 18 products of nine lanes, which are the lanes of the undecided
   registers. The netlist held 161,965 cells (161,540 without the guide).
   The ECO's bounded proof then matched 71 endpoints and left 474
   unproved, against 68 and 478 without the guide, and 461 of the 504
   registers stayed unproved. None of the 504 registers' cones had release
   1.0's cell count, and their cells summed to 339,485 against release
   1.0's 298,708. The check was not run on this netlist, because these
   figures already show the same mixed structure.
3. More solver time. The equivalence check alone (``--only equiv``, its own
   output folder) ran with ``patience = 6``, which multiplies every tool's
   time-out, in a copy of release 1.1's configuration, with a wall-clock
   bound of two hours and no other sign-off or DRC run beside it. It took
   3,744 s (1,021 s in run 11) and 1.6 GB, and left the same 504 registers
   undecided.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 3744 s
           error registers: 504 of 19603 registers' next states are undecided:
           filter.group_block[1].lanes.lane_block[2].lane.partial_high[10], ...
   SIGNOFF PARTIAL kinross-1.1 (not signed off): 0 passed; open: equiv

The pending row of release 1.1 stays, now naming the three attempts, and
release 1.1 is not signed off under the release bars. Its own exhaustive
proof of the 546 kept endpoints stands in, as run 10 gives. Release 1.2
implements the same function from synthesis, so its final netlist is
compared with its own synthesis, as release 1.0's was.

3 Not checked
=============

The sign-off command was not run on the netlist synthesized like release
1.0's choices. The prove-kept check of release 1.1 was not run again in
this run; its rebuild reproduced the layout on which run 11 passed it.
