Run eco-8: clock nets held in every ECO route (third attempt)
=============================================================

The ECO stage of the release run of commit 284da2a (``make signoff`` from
a fresh clone, started 14:13 UTC; run route-9 is its base), with 8
threads on a copy of route-9's final database, from 15:42 to 16:18 UTC
(the ECO's GDS). The release run itself did not complete: see below.

.. image:: eco-8.png

Form
----

``ECO_ROUTE=clocks`` and ``ECO_KEEPOUT=1``, the defaults of
``flow/eco_route.tcl``: the form of eco-7 with its two causes of failure
mended. For each detailed route of the stage, the main one and the
antenna round's, every clock net's wire is copied shape for shape as
special wires, detached for the call and attached again after it, the
net made special, and the router's pin-access catalog cleared so that it
computes every pin's access afresh. New and resized cells are legalized
clear of the clock nets' Metal1 and Metal2 shapes (60,619 placement
blockages, 0.5 µm about each, taken out before the fillers).

Stage
-----

From the stage's log and its report::

    slow at the base: setup wns 0.1140 tns 0.00, hold wns 0.0453 tns 0.00
    fast at the base: setup wns 2.8244 tns 0.00, hold wns 0.0302 tns 0.00
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 88 buffers in 94 nets.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    clock keepouts: 60619 placement blockages, 0.5 um about each shape
    ECO cells: 186 added, 64 resized, 42 moved, 0 removed; 564 nets are routed again
    held: 2456 nets as special wires, 78976 shapes (0 patches grown by one unit); 564 nets routed
    eco_main: clocks route of 564 nets in 1266 s
    antenna round 1: 3 diodes on 2 nets: {u_trellis.delay_cycle\[22\]} net43058
    eco_antenna_1: clocks route of 2 nets in 490 s
    antenna after 1 rounds of repair (3 diodes, ratio margin 10%): 0 nets over a rule
    slow after the ECO: setup wns 0.1560 tns 0.00, hold wns 0.0556 tns 0.00
    fast after the ECO: setup wns 2.8259 tns 0.00, hold wns 0.0377 tns 0.00

Violations after each pass: main route 1,276, 241, 195, 2, 0; antenna
round 24, 0. Both DRC reports (``eco_main_drc.rpt``,
``eco_antenna_1_drc.rpt``) end empty, and the router's writer ran
without DRT-0300. Against eco-4, the keepouts move four more cells (42
against 38), and the flow's own figures after the ECO are setup 0.156 ns
(eco-4: 0.172) and fast hold 0.038 ns (eco-4: 0.049), both with the
ECO's 0.06 ns of uncertainty: the routed wires of the changed nets differ
once the clock wires cannot give way.

Clock wires
-----------

``scripts/check_eco_layout.py`` on the ECO's DEF against route-9's::

    base cells without fill and diodes: 101112; ECO: 64 resized, 42 moved, 0 removed, 186 added
    ok    resized plus moved cells 64, 0.06% of the base's (at most 4.0%)
    ok    no cell of the base removed ()
    ok    8 SRAMs keep place and orientation ()
    ok    2 supply nets keep their wires ()
    ok    2456 clock nets keep their connections and wires (0 changed: )
    ECO layout: held to the base

0 of 2,456 clock nets changed.

Release run
-----------

``make signoff`` then failed to start the ECO's sign-off: the
``eco-pin-order`` target of ``flow/Makefile`` named its file before the
ECO's folder was defined, so make looked for ``/pin_order.txt`` and the
target set the ECO's sign-off status to 1. The run was stopped at 16:29
UTC, during the base's sign-off and the own checks, and the target was
fixed in f4640ac (its pin order, written by hand from this ECO's
database, equals ``doc/pin_order_eco.txt``). The same ECO was built and
signed off in the release run of f4640ac (eco-10).
