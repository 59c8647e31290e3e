Run route-8: the base revision in the release run of commit a5406c6
====================================================================

``make signoff`` ran once from a fresh clone of commit a5406c6 with an
empty ``build/`` and 8 threads for every flow stage, started at 04:19 UTC
on an otherwise idle machine. Nothing was pulled or restarted during the
run. This record gives the base revision; run eco-4 gives the ECO
revision built in the same run.

.. image:: route-8.png

Flow
----

Synthesis to the GDS took 2 h 25 min (first detailed route 48 min of it,
the three routed repair rounds and the hold stage 53 min). The stages
repeat route-7 exactly: the same counts in every stage's log, the same
slack, and a layout picture identical to route-7's byte for byte::

    antenna after 1 rounds of repair (2 diodes, ratio margin 10%): 0 nets over a rule      (5_2_route)
    SRAM input drivers upsized: 18, left to repair_design: 1
    repair changed or added 559 cells; 1006 nets are routed again                          (5_3_route_repaired)
    SRAM input drivers upsized: 1, left to repair_design: 0
    repair changed or added 11 cells; 19 nets are routed again                             (5_4_route_eco)
    hold buffers added: 1; 2 nets are routed again                                         (5_5_route_hold)
    safety net: nothing to do, the database is written unchanged                           (5_6_signoff_eco)

Sign-off
--------

``signoff run signoff/burst_equalizer.toml --record`` (signoff 1.6d)
started as the GDS was written and took 1 h 30 min (DRC 5,402 s of it),
beside the ECO's build, the views and the own checks::

    PASS  antenna      1 of 1 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  slack        39 of 39 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 799 s
    OPEN  mutants      1 of 2 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  lvs          10 of 10 items passed, 1487 s
    PASS  rtl          7 of 7 items passed, 2542 s
    PASS  drc          3 of 3 items passed, 5402 s
    SIGNOFF OPEN burst_equalizer (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock was not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` passes in the working checkout. The mutant check is
the pending "tool:" row (run mutants-2). Worst slack by mode and corner
(ns), from ``report.json``:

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

The worst setup path (func, slow) runs from
``u_prefilter_design.outer[1]`` to ``u_prefilter_design.m1b[5]`` and the
worst hold path (func, fast) from ``u_intake.buffer_write_data[37]`` to
``u_buffer3.u_macro/A_DIN[5]``, the paths that route-7's record gives in
full. Die 3,812,856 µm² (goal at most 3,815,000), cell area 1,595,050
µm², utilization 59.5%, 0 DRC markers, static IR drop 0.080% (0.955 mV),
power 75.2 mW, coverage 98.7% of lines and 97.1% of branches. The record
wrote these figures to ``runs/signoff.csv``.

Own checks
----------

Run by the same ``make signoff`` (``make -k checks-own test-checks``) on
the final files; every one passed, and each failed on its bad input with
its own message::

    10 chains of 1310, 1310, 1310, 1310, 1310, 1310, 1309, 1309, 146, 292 flops shift intact
    no control output unknown after reset (rtl, 1_synth, 6_final)
    SRAM clock pins 0.642 to 0.730 ns ahead of the mean clk_eq flop (slow corner)
    transmit stages: west mean 1.572 ns, east mean 1.589 ns (slow corner)
    clock nets: at most 8 loads (clk_eq 2,319 nets, clk_tx 64, clk_ring 73)
    clock targets met
    utilization                                    59.51%  at most 70%
    hold buffers of cell area                       1.10%  under 8%
    one burst every 1941 cycles at 4 branch-metric units

Hold endpoints
--------------

``make hold-endpoints``, run by the same ``make signoff`` on sign-off's
fast-corner extraction with the sign-off mode files::

    hold endpoints, func, fast corner, constraints/func.sdc, 28657 endpoints
      under 0.02 ns                0
      0.02 to 0.05 ns              0
      0.05 ns and over         28657
    hold endpoints, shift, fast corner, constraints/shift.sdc, 22400 endpoints
      under 0.02 ns                0
      0.02 to 0.05 ns              0
      0.05 ns and over         22400

The worst endpoint is u_buffer3 A_DIN[5] at 0.0502 ns, as in route-7.

Duration
--------

The whole ``make signoff`` took 16,911 s (4 h 42 min) from the clean
clone: the base's GDS at 2 h 25 min; the base's sign-off (1 h 30 min)
from there, beside the ECO's build (34 min); the ECO's sign-off (1 h 30
min) from the ECO's GDS, overlapping the base's by 56 min, with the views
of both revisions and the own checks beside them; then the closing
reports. It
exited 1 on one own check, the ECO's clock wires (run eco-4), whose miss
stands in ``signoff/pending``; both sign-off runs, the views and the
reports exited 0.
