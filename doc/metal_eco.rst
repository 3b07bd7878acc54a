.. ==========================================================================
.. metal_eco.rst
.. Metal-only ECO on release 1.3's routed layout
.. ==========================================================================

=============================================
Kinross-PRD receiver macro: metal-only ECO
=============================================

Release 1.3's base masks are made, so release 1.4 may change only metal
and via layers. Its changes rewire spare cells, which are placed with
their inputs on tie-lo cells and their outputs open, onto existing nets.
The ECO stage applies an edit list to release 1.3's final DEF, routes only
the nets that the edits touch, and writes a patched DEF in which every
other byte is the start's. Release 1.5 is a new layout and needs no ECO, so
the stage's make targets run at commit dd38737 (``make rebuild-1.4``
builds release 1.4 from it), and its scripts stay in flow/ as the record of
the change.

1 Method
========

The router moves neighbouring wires and clock trunks even when they are
FIXED or dont_touch, so the other nets are held by making them special.
``flow/eco_hold.py`` rewrites the start DEF once, with every net of the
NETS section moved into SPECIALNETS and each of its wires, patches and vias
written as special wiring of exactly the same shape. A regular wire ends
half its width past each point and a special one at the point, so each
wire is written as its rectangle. The layout tool takes a special
rectangle only with one side of even length, so the few patches with two
odd sides are written as two rectangles that overlap.

``flow/eco_route.tcl`` reads the LEFs and this held DEF, and sources the
edit list. Every net that gains or loses a pin is touched, the tie nets
that the spares leave and the new nets included. The touched nets lose
their old wiring and become regular nets again, and the global and
detailed routers then route them alone, with the flow's layers (Metal2 to
Metal5), global-route adjustments, tracks and iteration limit. The held
nets, the clock nets among them, are obstacles that neither router can
move. The stage writes the routed scratch layout, the touched-net list and
the pin moves.

``flow/eco_splice.py`` replaces the touched nets' entries of the start's
NETS section with those of the scratch layout, adds the new nets behind
the others and updates the net count. Every other byte is copied.

The edit list uses two commands, which the stage defines:

=================================  =========================================
Command                            Action
=================================  =========================================
``eco_new_net NAME``               creates a signal net
``eco_connect INSTANCE PIN NET``   moves a pin from its net, if any, to NET
=================================  =========================================

An edit that moves a clock, scan (``ECO_HELD_PINS``) or supply pin, or that
touches a clock or supply net, stops the stage. Spares and their tie nets
are dont_touch in the flow's database, and the stage lifts the flag only
for the change, so that the same edit list also serves there.

2 Running it
============

The stage runs by make, with release 1.4's edit list (flow/eco_edits.tcl)
unless ECO_EDITS names another::

    make RELEASE=1.4 eco
    make RELEASE=1.4 eco-fails

The held copy is made only from a start whose SHA-256 equals that of
release 1.3's final DEF as released (flow/releases/1.3.sha256, run 18), so
the stage stops on any other start. Its settings are in the last section of flow/settings.mk and are listed
below. The route and the read-back take ``ECO_THREADS`` threads.

===================  =============================================  ==============================
Setting              Meaning                                        Value
===================  =============================================  ==============================
ECO_START_DEF        release 1.3's final DEF                        build/kinross_1_3/6_final.def
ECO_HOLD_DEF         held copy of the start                         build/kinross_1_4/eco/
                                                                    6_final_held.def
ECO_DIR              results of the edit list                       build/kinross_1_4/eco
ECO_EDITS            edit list                                      flow/eco_edits.tcl
ECO_THREADS          threads of the layout tool                     6
ECO_HELD_PINS        pins that no edit may move                     SCD SCE
ECO_LAYERS           layers that new wiring may use                 Metal1 to Metal5, Via1 to Via4
ECO_ACCESS_LAYERS    layers that it may reach by vias alone         Metal1
ECO_DRC_MARGIN       margin of the read-back's rule check (um)      15
ECO_SPARE_PATTERN    spares and tie nets set dont_touch again       spare_*
===================  =============================================  ==============================

The results in ``ECO_DIR`` are listed below.

===================  ==========================================================
File                 Contents
===================  ==========================================================
6_eco.def            patched DEF
6_eco.odb, 6_eco.v   patched layout read back, as database and netlist
eco_touched.txt      touched nets, one a line
eco_moves.txt        moved pins: instance, pin, old net, new net
eco_check.txt        byte check and the layers of the removed and new wiring
eco_drc.rpt          router violations left
eco_netlist.txt      netlist check against the start's netlist (6_start.v)
===================  ==========================================================

3 Checks
========

Every check below stops the stage or fails the target. Each was seen to
fail on a damaged input, and ``make eco-fails`` repeats those cases, all
but the cell count's.

=====================  ======================================================  =============================
Check                  Pass condition                                          Damaged input that fails it
=====================  ======================================================  =============================
bytes (eco_check.py)   every section but NETS and every untouched entry        an untouched net or a
                       equal the start's, and the changed entries are the      component moved, a net left
                       touched-net list                                        out of the list
layers (eco_check.py)  new wiring within ECO_LAYERS, none on Metal1 but vias   TopMetal1 and Metal1 patches
router                 0 violations in the detailed router's report            another net's shape over the
                                                                               D pin of a driven register
cells                  no cell added by either router                          (diodes, seen before the
                                                                               router's bridge-only cure)
antennas (route)       0 violations on the touched nets, checked before        antenna ratios at 1/100
                       anything is written                                     of the kit's
read-back              edits found in place, check_placement, the layout      a via, a component, a
                       tool's wiring check, antennas on the touched nets and   patch over another wire,
                       the design, the rule check around the touched nets      an edit list that differs
clock spacing          touched wires keep the non-default spacing of the       a patch 0.3 um from a
                       held clock nets                                         clock wire (rule 0.44 um)
netlist                only the moved pins differ from the start's netlist,    one other pin moved
                       and only touched nets are added
=====================  ======================================================  =============================

A diode is a new cell, so a touched net that still breaks an antenna rule
after the router's layer jumps stops the stage. The clock spacing check is
needed because a held clock net is a plain obstacle, without the wider
spacing of its non-default rule.

4 Release 1.4's edit list
=========================

Release 1.4's edit list (flow/eco_edits.tcl) rewires the two mux2 spares
of group 10 (x 1,686 um, y 285 um) onto existing nets, each driving the D
pin of a register through a new net. The touched nets are listed below.

====================  ====  ==========  ======
Net                   Pins  Removed um  New um
====================  ====  ==========  ======
eco_dropped_next      2     0.0         431.6
spare_10_tie_3_net    5     41.0        38.5
_029774_              2     5.8         435.4
net32084              6     612.3       891.6
eco_pulse_write_next  2     0.0         67.5
_029775_              2     119.8       189.1
spare_10_tie_4_net    3     30.8        30.8
_060557_              9     19.5        606.2
====================  ====  ==========  ======

The removed and new wiring lie on the layers below. The removed wiring
alone spans Metal1 to Metal5 with every via layer between, so the new
wiring changes no further layer. TopVia1 and TopMetal1 are unchanged.

=======  ==============  ==========  =============  =========
Layer    Removed wire    New wire    Removed vias   New vias
         (um)            (um)        or patches     or patches
=======  ==============  ==========  =============  =========
Metal1   0               0           0              0
Via1     -               -           29             31
Metal2   47.5            10.8        11             18
Via2     -               -           28             31
Metal3   206.4           37.0        1              14
Via3     -               -           7              27
Metal4   130.2           1,451.0     2              1
Via4     -               -           8              64
Metal5   445.2           1,192.0     0              0
=======  ==============  ==========  =============  =========

The router left no violation and the touched nets no antenna violation,
and every read-back check passed. The steps took the times below on 6
threads, beside other jobs.

==================================  ========
Step                                Time (s)
==================================  ========
hold (once for every edit list)     14 to 17
route: read                         2.1
route: edits                        0.0
route: global route                 1.5
route: detailed route               11.2
route: checks and write             1.2
splice                              3.3
byte check                          8.5
read-back with its checks           3.0
netlist check                       8.1
==================================  ========

5 Limits
========

The spares of group 10 lie 250 um and 440 um from the nets that they join,
so release 1.4 adds 1,860 um of wire on balance, most of it on Metal4 and
Metal5. The ECO stage does not time the result: sign-off does, and ``make
RELEASE=1.4 endpoint-compare`` and ``endpoint-trace`` set both releases'
endpoints side by side and trace every move beyond 5 ps outside the
touched cones to coupling (run 20). A net that only gains pins loses its
wiring like any other, as the edit lists are written now. Touched nets with
a port are untried.
