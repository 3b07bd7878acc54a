.. ==========================================================================
.. 07_abutment.rst
.. Two abutted instances on the hand-off models
.. ==========================================================================

=========================================
Run 07: two abutted instances on the models
=========================================

1 Run
=====

The views of run 06 were written with ``make views``: the LEF abstract, a
Liberty model at each corner from a session with only that corner loaded,
the netlist, SPEF and the SDC of both modes. ``make abutment`` then timed a
top of two instances, lower and upper, connected as the column connects
them, on the models alone. The clocks are propagated at the top so that
each model's own clock-tree delay counts on both launch and capture.

2 Results
=========

Every group of paths met timing at every corner.

.. code-block:: text

   corner   group            check      slack (ns)
   slow     upper_to_lower   setup      1.781    (chain_in_ready to chain_out_ready)
   slow     lower_to_upper   setup      3.694    (chain_out_valid)
   slow     lower_to_upper   hold       1.010
   fast     lower_to_upper   hold       0.350
   fast     top_inputs       hold       0.130
   slow     top_inputs       setup      0.906

The check was seen to fail with the sample period cut to 5 ns (setup
-1.219 ns between the instances), with the hold uncertainty raised to
1.5 ns (hold -0.440 ns) and with one input of the upper instance left
unconnected (74 timed endpoints of 75).

The own check of the models against the routed timing read every path arc
within 3% (1,163 of 1,166 arcs). The three minimum pulse-width arcs are up
to 42% pessimistic, because the model carries no clock reconvergence
credit, and stay open.

3 Not checked
=============

No flat run of the two routed netlists was made to confirm these slacks.
The port budgets at the top count from the midpoint of each model's
shortest and longest clock-tree delay, not from the mean over the
registers.
