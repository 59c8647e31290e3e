Run route-13: the base of the ring mend, from a clean checkout
==============================================================

One ``make signoff`` on a fresh clone of commit a379fd8 (the ring mend of
f971786 with the pin orders and outline of its floorplan), with an empty
``build/``, 8 threads a stage and nothing pulled or restarted during the
run. It started at 12:52 and ended at 15:06, after 8,019 s, with exit
status 2::

    sign-off exit: base 0, ECO 1; views 0; own checks 2; reports 0

The base revision is this record. Its GDS was written 66 minutes after
the start (synthesis to the final database). The ECO revision of the same
run failed (run eco-13) and was built again on this base (run eco-14).

.. image:: route-13.png

Stages (flow's extraction, slow corner unless named)::

    tie cells: 5000 before sharing, 837 after
    clk_eq: 1527 leaf nets, 13 registers moved to a nearer leaf
    slow at global route: setup wns -1.019 tns -92.19, hold wns -0.047 tns -0.18
    rebuffer cells in series: 9
    slow after repair: setup wns -0.005 tns -0.01, hold wns 0.019 tns 0.00
    [INFO DRT-0199]   Number of violations = 0.
    slow as routed: setup wns -0.608 tns -4.35, hold wns -0.054 tns -0.37
    slow after repair: setup wns 0.027 tns 0.00, hold wns 0.050 tns 0.00
    fast after repair: setup wns 2.793 tns 0.00, hold wns 0.052 tns 0.00
    safety net: nothing to do, the database is written unchanged

The global route had no overflow. The first detailed route left setup at
-0.608 ns, and the two routed repair rounds brought it to 0.027 ns. The
SRAM clock tuning settled in round 4 with every SRAM clock pin 0.695 to
0.764 ns ahead of the mean clk_eq register at placement.

Cells as placed (``make causes`` on the final database):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1 (route-10)
     - route-12
     - route-13
   * - synthesized logic
     - 68,313
     - 51,362
     - 51,285
   * - synthesized flip-flops
     - 10,916
     - 9,804
     - 9,805
   * - fanout, slew and wire-length buffers
     - 11,654
     - 8,416
     - 8,572
   * - tie cells
     - 5,510
     - 812
     - 837
   * - clock tree buffers
     - 2,387
     - 2,214
     - 2,259
   * - clock tree dummy loads
     - 631
     - 0
     - 0
   * - hold buffers
     - 1,079
     - 656
     - 600
   * - port buffers, setup repair, SRAM clock and output cells
     - 614
     - 502
     - 503
   * - SRAMs
     - 8
     - 8
     - 8
   * - total, fillers and antenna diodes aside
     - 101,112
     - 73,774
     - 73,869
   * - cell area with the SRAMs (µm²)
     - 2,232,727
     - 1,922,059
     - 1,924,074

The standard cells take 1,286,315 µm², and the die is 2,319.84 x
1,455.30 µm (3,376,063 µm²).

Sign-off
--------

``signoff run signoff/burst_equalizer.toml --out build/signoff/burst_equalizer --record``
(signoff 1.6d), as ``make signoff`` runs it::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  bench        17 of 17 items passed, 73 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  macros       7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   19 of 19 items passed, 165 s
    PASS  corners      12 of 12 items passed, 168 s
    PASS  slack        39 of 39 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  constrained  19 of 19 items passed, 342 s
    PASS  clocks       22 of 22 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 342 s
    PASS  sdc          24 of 24 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  power        5 of 5 items passed, 434 s
    OPEN  mutants      1 of 2 items passed, 487 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  ir           2 of 2 items passed, 541 s
    PASS  lvs          10 of 10 items passed, 688 s
    PASS  rtl          7 of 7 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 2522 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s

Figures: setup 0.027 ns (func, slow corner, u_prefilter_design.state[0]
to digits2[26]), hold 0.052 ns (fast corner, an SRAM data input), power
50.4 mW, static IR drop 0.070% on VDD (0.84 mV) and 0.066% on VSS, DRC 0
(2,522 s), LVS clean with the SRAMs as black boxes, clock slew at most
96 ps (typical corner; u_prefilter.output_valid, 150.11 ps in route-12),
port skew 0.29 ns at most, coverage 98.8% of lines and 97.3% of
branches, mutants 25 of 30 (the pending rows). Lock is not applicable in a
clone with no locked limits beside it, and record wrote the run's figures
to ``runs/signoff.csv`` without comparing them.

Own checks (``make -k checks-own`` in the same run, all passed)::

    10 chains of 1171, 1171, 1171, 1171, 1171, 1171, 1170, 1170, 146, 293 flops shift intact
    no control output unknown after reset (rtl, 1_synth, 6_final)
    slow  west stage        72 registers, mean 1.493 ns
    slow  east stage        72 registers, mean 1.504 ns
    clock targets met
    utilization                                    57.97%  at most 70%
    hold buffers of cell area                       0.76%  under 8%
    one burst every 1941 cycles at 4 branch-metric units

The SRAM clock pins lead the mean clk_eq register by 0.653 to 0.727 ns at
the slow corner. On sign-off's extraction at the fast corner, the hold
endpoints of both mode files are all at 0.05 ns or more, the worst
u_buffer0's A_DIN[23] at 0.0517 ns (``make hold-endpoints``).
