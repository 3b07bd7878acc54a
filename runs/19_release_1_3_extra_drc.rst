.. ==========================================================================
.. 19_release_1_3_extra_drc.rst
.. Release 1.3's extra DRC, and the operand isolation shortfall traced
.. ==========================================================================

=============================================================
Run 19: release 1.3's extra DRC rule sets, operand isolation
=============================================================

1 Run
=====

This run ran the kit's extra DRC rule sets on release 1.3's release GDS
(no marker), retried release 1.1's open equivalence item, and traced why the accumulator operand isolation saved 7.0 mW against its
estimate of 10 mW (run 17). It made no layout and changed no design file;
the layout is run 17's, whose record holds its picture.

2 Extra DRC rule sets on release 1.3's GDS
==========================================

``make drc-extra`` ran on release 1.3's release GDS (the GDS of run 18's
release build, in its clean clone of commit 7408bcc) with the kit's extra
rule sets switched on, the time-outs raised eight times and one job
(``THREADS=1``), from 06:55 to 11:38 UTC, beside no sign-off run and no
layout run. A sampler read the resident memory of its processes every
20 s, and the make call ran under ``/usr/bin/time``. Sign-off's DRC check
passed with no marker in 16,927 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16927 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The check read the DEF and GDS of the release (SHA-256 be293b14... and
bbd57e32...), the files that run 18 signed off. It ran in the parts below,
one after the other. Time is KLayout's own for each deck and the sampler's
for the first part. Memory is the sampled peak of the largest process, and
in brackets that of all the run's processes together (sign-off's own
process held 4.9 GB throughout), in GB of 10^9 bytes. ``/usr/bin/time``
read a largest resident size of 17,856,088 kB.

=====================================  =====  =======  ========  ===========
Part                                   Rules  Markers  Time (s)  Memory (GB)
=====================================  =====  =======  ========  ===========
GDS against the database               2      0        about     5.0 (5.0)
                                                       400
maximal deck (main and extra rules),   272    0        14,300    16.9 (22.1)
flat, one thread
main rules, well tables                9      0        490       2.7 (7.8)
main rules, front-end tables           41     0        910       7.6 (12.8)
main rules, back-end tables            540    0        810       5.8 (11.0)
=====================================  =====  =======  ========  ===========

The maximal deck stayed above 11.8 GB for 3 h 15 min. The whole make call
took 4 h 42 min, against 5 h 59 min on release 1.2's GDS (run 15), whose
maximal deck took 18,584 s. No marker was found, so nothing is carried into
a later layout from it, and none is listed for release 1.2, whose GDS had
none either. The density rules were not run, since the block carries no
fill; fill and density are left to the chip.

3 Operand isolation by accumulator
==================================

``make power-table`` now splits the accumulator adders of the MAC lanes by
accumulator (commit 29e3530): a cell counts for one accumulator when
everything its output reaches up to the next register is that
accumulator's registers, summed over the 16 lanes, and for several
accumulators otherwise. Beside each accumulator it gives the output
toggles of those cells per cycle, the accumulator registers' power, and
the mean loads and enable activations per cycle of its clock gate. The
split adds to the table's accumulator adder part within 0.0000% on all
three reports below, and stops with an error where an enable's activity is
missing (seen on a copy of the activity file without one gate's enable).

It ran on the same three reports as run 17: release 1.2's layout (run 14's
release build, in its clean clone), and release 1.3's layout 17c with and
without the flow's power steps. The isolation is an RTL measure, so release
1.3 is read without the flow's steps, as in run 17's table of measures
(the layout with them reads within 0.016 mW on every row):

===========  ========  =======  ========  =======  =========  =========  ======  ===========
Accumulator  Adders    Toggles  Adders    Toggles  Registers  Registers  Loads   Activations
             1.2 (mW)  1.2      1.3 (mW)  1.3      1.2 (mW)   1.3 (mW)
===========  ========  =======  ========  =======  =========  =========  ======  ===========
0 (FIR1)        1.153    919.1     0.442    318.3      1.410      0.675  0.1033       0.1033
1 (FIR1)        1.158    919.5     0.434    315.9      1.389      0.665  0.1033       0.1033
2 (FIR1)        1.154    918.6     0.436    312.9      1.423      0.683  0.1033       0.1033
3 (FIR1)        1.155    919.2     0.439    317.6      1.393      0.687  0.1033       0.1033
4 (FIR2)        1.176    936.3     1.397    978.4      2.710      2.240  0.4099       0.3716
several         1.182    369.2     0.191     44.1
total           6.979   4981.8     3.340   2287.3      8.326      4.950
===========  ========  =======  ========  =======  =========  =========  ======  ===========

Loads and activations are per cycle of sample_clk and equal in both
releases, since the workload and the lane schedule are the same. The
estimate of run 15 took each of a lane's five accumulators to load one
cycle in five and its adder to stay still while idle: four of five adders
(5.6 mW) and the idle accumulators' moving inputs (4.8 of 6.0 mW). The
table shows two things that it missed:

- The loads are not one in five. The four FIR1 accumulators load in 10.3%
  of the cycles each and the FIR2 accumulator in 41%, and the loads come
  singly: every FIR1 load is an activation of its own, and the FIR2
  accumulator has 0.37 activations for 0.41 loads.
- An isolated adder is not still around a load. Each activation swings its
  operand from zero to the product and back, two changes where release 1.2
  saw one product step a cycle, and a swing from zero flips more bits than a
  step between two products (a negative product's sign extension flips all
  of the upper bits). At 0.21 swings a cycle, the FIR1 adders keep 34% of
  their toggles; at 0.74, the FIR2 adder toggles 5% more than before.

So the FIR1 accumulators' adders saved 2.87 mW of 4.62, the FIR2
accumulator's adder drew 0.22 mW more, the cells that fan the product out
to all five adders saved 0.99 mW, and the registers saved 3.38 mW (2.91 of
it in the FIR1 accumulators): 7.02 mW in all. A held operand, or one adder
shared by the five accumulators, might save more of the adders' 3.34 mW;
neither was estimated or built, and release 1.3 stays as signed off.

4 Release 1.1's equivalence item, again
=======================================

Once the extra DRC run had ended, sign-off's equivalence check ran once
more on release 1.1's rebuild (``signoff run --only equiv``, four jobs,
nothing beside it), with the same sign-off version 1.6d as in run 18. It
left the same 504 registers undecided, in 731 s and 1.6 GB:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 731 s
           error registers: 504 of 19603 registers' next states are undecided:
                 filter.group_block[1].lanes.lane_block[2].lane.partial_high[10], ...

The item stays open in signoff/pending with its reason starting with
``tool:``, and release 1.1's own proof of its kept endpoints stands in.
