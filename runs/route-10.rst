Run route-10: the base revision in the release run of commit f4640ac
====================================================================

``make signoff`` ran once from a fresh clone of commit f4640ac with an
empty ``build/`` and 8 threads for every flow stage, started at 16:30:55
UTC; nothing was pulled or restarted during the run. Run eco-10 gives the
ECO revision built in the same run. The base's RTL, constraints and flow
stages are those of release 1.0.

.. image:: route-10.png

Flow
----

Synthesis to the GDS took 1 h 37 min on this machine. The stages repeat
route-8 and route-9: the same counts in every stage's log, the same slack
in the flow's final report (setup 0.114 ns slow, hold 0.050 ns fast), a
final DEF identical byte for byte to route-9's, and a layout picture
identical byte for byte to route-8's::

    antenna after 1 rounds of repair (2 diodes, ratio margin 10%): 0 nets over a rule      (5_2_route)
    repair changed or added 559 cells; 1006 nets are routed again                          (5_3_route_repaired)
    repair changed or added 11 cells; 19 nets are routed again                             (5_4_route_eco)
    hold buffers added: 1; 2 nets are routed again                                         (5_5_route_hold)
    safety net: nothing to do, the database is written unchanged                           (5_6_signoff_eco)

The pin order written from the final database equals
``doc/pin_order_base.txt``, and the floorplan picture drawn from it is
identical byte for byte to ``doc/floorplan.png``.

Sign-off
--------

``signoff run signoff/burst_equalizer.toml --record`` (signoff 1.6d)
started as the pin order was written and took 1 h 2 min (DRC 3,712 s of
it), beside the ECO's build, the views and the own checks::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  electrical   19 of 19 items passed, 267 s
    PASS  slack        39 of 39 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 591 s
    OPEN  mutants      1 of 2 items passed, 673 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  lvs          10 of 10 items passed, 1061 s
    PASS  rtl          7 of 7 items passed, 1813 s
    PASS  drc          3 of 3 items passed, 3712 s
    SIGNOFF OPEN burst_equalizer (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

The rebuilt check, new in this release, holds the committed pin order to
the one built from this database. Lock was not applicable in the clone,
which has no locked limits beside it. The mutant check, tried again,
gives 25 of 30 with the same five survivors and a control draw of 19 of
20, as in mutants-2: the 'tool:' rows stand.

Worst slack by mode and corner (ns), from ``report.json``, each equal to
route-8's:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - 0.114 / 0.065
     - 2.144 / 0.056
     - 2.824 / 0.050
   * - shift
     - 2.869 / 0.065
     - 4.854 / 0.056
     - 6.005 / 0.050

As in route-8: die 3,812,856 µm², cell area 1,595,050 µm², utilization
59.5%, 0 DRC markers, static IR drop 0.080% (0.955 mV), power 75.2 mW,
coverage 98.7% of lines and 97.1% of branches, 1,941 cycles a burst; the
14 figures that the record writes to ``runs/signoff.csv`` (164,893
synthesized cells among them) equal those that route-8 wrote.

Own checks
----------

Run by the same ``make signoff`` (``make -k checks-own test-checks``) on
the final files; every one passed with the figures of route-8, and each
failed on its bad input with its own message::

    10 chains of 1310, 1310, 1310, 1310, 1310, 1310, 1309, 1309, 146, 292 flops shift intact
    no control output unknown after reset (rtl, 1_synth, 6_final)
    SRAM clock pins 0.642 to 0.730 ns ahead of the mean clk_eq flop (slow corner)
    transmit stages: west mean 1.572 ns, east mean 1.589 ns (slow corner)
    clock nets: at most 8 loads (clk_eq 2,319 nets, clk_tx 64, clk_ring 73)
    clock targets met
    utilization                                    59.51%  at most 70%
    hold buffers of cell area                       1.10%  under 8%
    one burst every 1941 cycles at 4 branch-metric units

``make hold-endpoints`` on sign-off's fast-corner extraction: in both
modes no endpoint under 0.05 ns (28,657 in func, 22,400 in shift), as in
route-8.

Duration
--------

The whole ``make signoff`` took 10,833 s (3 h 1 min) from the clean clone,
on this machine, which built the flow in about two thirds of route-8's time:
the base's GDS and pin order at 1 h 37 min; the base's sign-off (1 h 2
min) from there, beside the ECO's build (22 min); the ECO's sign-off (57
min) from the ECO's GDS, with the views of both revisions and the own
checks beside them; then the closing reports, ending at 19:31:28 UTC. It
exited 0: both sign-off runs, the views, the own checks of both
revisions and the reports each exited 0::

    sign-off exit: base 0, ECO 0; views 0; own checks 0; reports 0
