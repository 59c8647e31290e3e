Run eco-5: diagnosis of the ECO route that moves clock wires
============================================================

``make -f flow/Makefile eco-diagnosis`` of commit ad973eb, 8 threads, at
nice 19 beside the release run of 284da2a, on a copy of the base's final
database that the release run had just built (route-9, the same stages
and counts as route-8). Started 15:42 UTC, ended 16:06 UTC.

The target runs ``flow/eco.tcl`` in release 1.0's form (``ECO_ROUTE=inplace``:
nothing is held, the router may rip up and reroute any regular net;
``ECO_KEEPOUT=0``: no keepouts), with a DRC report after every pass of
each ``detailed_route`` call (``-drc_report_iter_step 1``), a separate
report per call, and a DEF after the main route and after each antenna
round. ``scripts/eco_wire_moves.py`` then compares each DEF with the
base's and with the previous one, and measures each changed clock net
against that call's markers, the nets it routed (the nets of new,
resized or moved cells), the other signal nets it ripped up and the new
cells. The stage's cell changes equal eco-4's (186 added, 64 resized, 38
moved, 564 nets routed again).

Findings
--------

From ``wire_moves.txt``::

    call 1 (eco_main): violations after each pass [1375, 280, 237, 2, 0]; 519 violation markers in the reports;
      250 cells new, resized or moved (186 new); 564 nets of those cells routed; 111 other signal nets ripped up
      and rerouted; 8 clock nets changed
    call 2 (eco_antenna_1): violations after each pass [141, 3, 2, 0]; 5 violation markers in the reports;
      3 cells new, resized or moved (3 new); 2 nets of those cells routed; 14 other signal nets ripped up and
      rerouted; 2 clock nets changed

Eight clock nets are moved by the main route and two more by the antenna
round's route, which is a second full detailed route of the block: the 10
of 2,456 that eco-3 and eco-4 counted. ``scripts/check_eco_layout.py`` on the two
DEFs gives 8 and then 10 clock nets changed, the same nets.

Main route. Every one of the eight moved clock nets carries a Metal2
short marker of the first or second pass within 0.07 µm of its moved
segments, and a net that the call routes runs over it (0.00 µm). In
seven of them a new hold buffer lies within 3.84 µm (hold43316,
hold43327, hold43257 and hold43310 at 0.00 µm, hold43302 at 0.48 µm,
hold43240 and hold43265 at 3.84 µm). In the eighth,
clknet_leaf_204_u_trellis.gated_clk, the nearest new cell is 41 µm away
and the routed net over it is u_trellis.delay_cycle[22] on Metal2, a net
of a changed cell that runs far from it (the antenna round later gives it
diodes). The nearest ripped-up neighbour lies 2.7 µm or more away in all
but one case (clknet_leaf_57_u_prefilter_design.datapath_clk, net33071 at
0.00 µm).

The cause is a changed pin or a changed wire that the router can only
reach through the clock wire: it rips up the clock net like any other
regular net to clear its own short.

Antenna round. Three diodes on net43058 and u_trellis.delay_cycle[22];
the two clock nets moved (clknet_6_14__leaf_u_prefilter_design.datapath_clk,
clknet_leaf_293_u_prefilter_design.datapath_clk) lie 36.7 and 67.6 µm from
the round's markers, and each touches a signal net ripped up by the round
(0.00 µm; net32939 on Metal4, net30564 on Metal2). The round's own nets
are 0 and 16 µm away. So the antenna round moves clock wires through the
neighbours that it rips up, not only where its diodes stand.

Both routes therefore need the clock nets held, not only the main one,
and holding them must also keep new and resized pins out from under
clock wires, which the held net can no longer give way to.

Files
-----

The per-pass reports in ``reports/`` start at the second pass (the router
writes none for the first); the intermediate DEFs are written before the
fillers and ``global_connect``, so ``check_eco_layout.py`` also reports
the supply nets as changed in them, which the stage's final DEF does not.
