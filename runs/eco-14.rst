Run eco-14: the ECO built again on route-13's base
=================================================

The ECO of run eco-13 left two clock nets without wires. With the fix of
commit e9cf2cc (clock nets held while the antenna round inserts diodes,
and a stop on any clock net that has lost its wire), the ECO was built
again on the same base database, in the same clone of run route-13 after
a fast-forward to e9cf2cc (``make -f flow/Makefile eco eco-pin-order``,
8 threads, 24 minutes). Only the ECO's targets were out of date, so the
base was not built again. Its sign-off (``--record``), views, own checks
and reports then ran as ``make signoff`` runs them.

Stage (each detailed route and the antenna repair now hold the same 2,365
routed clock nets)::

    frozen: 12177 cells, 2367 clock nets, 2365 of them routed
    ECO cells: 161 added, 64 resized, 38 moved, 0 removed; 499 nets are routed again
    held: 2365 nets as special wires, 71048 shapes (0 patches grown by one unit); 499 nets routed
    held: 2365 nets as special wires, 71048 shapes (0 patches grown by one unit); 0 nets routed
    antenna round 1: 8 diodes on 5 nets: net28762 net28757 net28750 net28738 net12496
    held: 2365 nets as special wires, 71048 shapes (0 patches grown by one unit); 5 nets routed
    hold buffers added: 5; 10 nets are routed again
    slow after the ECO: setup wns 0.1073 tns 0.00, hold wns 0.0557 tns 0.00
    fast after the ECO: setup wns 2.7949 tns 0.00, hold wns 0.0503 tns 0.00

Sign-off (``signoff run signoff/burst_equalizer_eco.toml --record``)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  bench        17 of 17 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  macros       7 of 7 items passed, 185 s
    PASS  crossings    6 of 6 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  corners      12 of 12 items passed, 264 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  frozen       6 of 6 items passed, 388 s
    PASS  exceptions   3 of 3 items passed, 460 s
    PASS  constrained  19 of 19 items passed, 461 s
    PASS  clocks       22 of 22 items passed, 461 s
    PASS  sdc          24 of 24 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  power        5 of 5 items passed, 578 s
    OPEN  mutants      1 of 2 items passed, 625 s
    PASS  routing      6 of 6 items passed, 653 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  lvs          10 of 10 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 1396 s
    PASS  drc          3 of 3 items passed, 2527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record

Figures: setup 0.107 ns, hold 0.051 ns at 0.06 ns of hold uncertainty
(fast corner), power 50.4 mW, static IR drop 0.070% (0.84 mV), DRC 0
(2,527 s), LVS clean, the frozen comparison with the base unchanged in
logic, ports, pins, pin order, outline and clock tree.

Own checks (``make -k eco-checks``, all passed)::

    base cells without fill and diodes: 73869; ECO: 64 resized, 38 moved, 0 removed, 166 added
    ok    resized plus moved cells 64, 0.09% of the base's (at most 4.0%)
    ok    2367 clock nets keep their connections and wires (0 changed: )
    10 chains of 1171, 1171, 1171, 1171, 1171, 1171, 1170, 1170, 146, 293 flops shift intact
    utilization                                    58.04%  at most 70%
    hold buffers of cell area                       0.87%  under 8%

The SRAM clock pins lead by 0.653 to 0.727 ns, as in the base. The hold
endpoints of the ECO's mode files on its sign-off extraction at the fast
corner are all at 0.05 ns or more (``make eco-hold-endpoints``)::

    hold endpoints, func, fast corner, constraints/eco/func.sdc, 25875 endpoints
      under 0.02 ns                0
      0.02 to 0.05 ns              0
      0.05 ns and over         25875
    worst endpoints:
        0.0503  u_intake.current_carrier[1]$_DFFE_PN0P_/D

The ECO's plan on the base's extraction found 20 nets over 1.0 ns at the
slow corner (10 long wires, 4 fanouts, 6 weak drivers).
