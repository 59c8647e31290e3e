Run route-14 and eco-15: release 2.0's run
=========================================

One ``make signoff`` on a fresh clone of commit c78c3f1 (the ring mend,
and the ECO's clock nets held in its antenna round), with an empty
``build/``, 8 threads a stage and nothing pulled or restarted during the
run. It started at 15:14 and ended after 8,327 s (2 h 19 min), with exit
status 0::

    sign-off exit: base 0, ECO 0; views 0; own checks 0; reports 0

It shared the machine with run eco-14 and a run of ``.ci/run`` for its
first hour, so its stages took longer than route-13's (GDS after 71
minutes against 66).

.. image:: route-14.png

Base (route-14). The final DEF, the pin order and the layout picture are
byte for byte those of route-13, and every stage's figure, sign-off figure
and own check equals route-13's (``runs/route-13.rst``). Sign-off
(``--record``)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  bench        17 of 17 items passed, 63 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  crossings    6 of 6 items passed, 116 s
    PASS  macros       7 of 7 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  slack        39 of 39 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  clocks       22 of 22 items passed, 356 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  sdc          24 of 24 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  power        5 of 5 items passed, 462 s
    OPEN  mutants      1 of 2 items passed, 489 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  lvs          10 of 10 items passed, 721 s
    PASS  rtl          7 of 7 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 2588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN burst_equalizer (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

Figures: setup 0.027 ns, hold 0.052 ns, power 50.4 mW, static IR drop
0.070% (0.84 mV), DRC 0 (2,588 s), LVS clean, clock slew at most 96 ps,
73,869 cells as placed with the SRAMs (fillers and antenna diodes aside),
1,286,315 µm² of standard cells, die 3,376,063 µm².

ECO (eco-15). The stage's log, its checks and its figures equal run
eco-14's (``runs/eco-14.rst``): 161 cells added and 5 more by the hold
stage, 64 resized and 38 of them moved (0.09% of 73,869), 2,365 routed
clock nets held in every route and in the antenna round, 0 of 2,367 clock
nets changed, hold buffers 0.87% of the cell area. Sign-off
(``--record``)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  bench        17 of 17 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  crossings    6 of 6 items passed, 148 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   19 of 19 items passed, 167 s
    PASS  slack        39 of 39 items passed, 176 s
    PASS  corners      12 of 12 items passed, 178 s
    PASS  macros       7 of 7 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  clocks       22 of 22 items passed, 330 s
    PASS  exceptions   3 of 3 items passed, 330 s
    PASS  constrained  19 of 19 items passed, 330 s
    PASS  sdc          24 of 24 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  frozen       6 of 6 items passed, 401 s
    OPEN  mutants      1 of 2 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 418 s
    PASS  power        5 of 5 items passed, 493 s
    PASS  routing      6 of 6 items passed, 497 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  lvs          10 of 10 items passed, 745 s
    PASS  rtl          7 of 7 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 2470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record

Figures: setup 0.107 ns, hold 0.051 ns at 0.06 ns of hold uncertainty,
power 50.4 mW, DRC 0 (2,470 s), LVS clean, frozen comparison unchanged.
The worst hold endpoint of the ECO's mode files at the fast corner on its
sign-off extraction is u_intake.current_carrier[1] at 0.0503 ns; none is
under 0.05 ns.

Own checks of both revisions, their bad inputs, the views of both
revisions (timing models one corner a session: base 0.082 ns setup slow
and 0.053 ns hold fast, ECO 0.161 and 0.072) and the closing reports all
exited 0. ``runs/signoff.csv`` holds the figures that both sign-off runs
recorded.
