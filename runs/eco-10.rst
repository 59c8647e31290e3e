Run eco-10: the ECO revision in the release run of commit f4640ac
=================================================================

The same ``make signoff`` as run route-10 built the ECO once the base's
GDS and pin order existed: ``flow/eco.tcl`` with 8 threads on a copy of
route-10's final database and its flow extraction scaled to the corners,
22 min to the ECO's GDS (18:07 to 18:29 UTC). Every clock net is held as
special wires in the main route and in the antenna round's route, and
new and resized cells keep clear of the clock wires (the form of eco-8).
The ECO's final DEF is identical byte for byte to eco-8's, and so is its
layout picture.

.. image:: eco-10.png

Stage
-----

From the stage's log and its report, against eco-4 (release 1.0) where
a figure differs::

    slow at the base: setup wns 0.1140 tns 0.00, hold wns 0.0453 tns 0.00
    fast at the base: setup wns 2.8244 tns 0.00, hold wns 0.0302 tns 0.00
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 88 buffers in 94 nets.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    clock keepouts: 60619 placement blockages, 0.5 um about each shape
    ECO cells: 186 added, 64 resized, 42 moved, 0 removed; 564 nets are routed again      (eco-4: 38 moved)
    held: 2456 nets as special wires, 78976 shapes (0 patches grown by one unit); 564 nets routed
    eco_main: clocks route of 564 nets in 632 s
    antenna round 1: 3 diodes on 2 nets: {u_trellis.delay_cycle\[22\]} net43058
    eco_antenna_1: clocks route of 2 nets in 370 s
    antenna after 1 rounds of repair (3 diodes, ratio margin 10%): 0 nets over a rule
    slow after the ECO: setup wns 0.1560 tns 0.00, hold wns 0.0556 tns 0.00    (eco-4: 0.1719, 0.0599)
    fast after the ECO: setup wns 2.8259 tns 0.00, hold wns 0.0377 tns 0.00    (eco-4: 2.8255, 0.0491)

Own checks
----------

Run by the same ``make signoff`` (``make -k eco-checks``), with
``scripts/check_eco_layout.py`` against route-10::

    base cells without fill and diodes: 101112; ECO: 64 resized, 42 moved, 0 removed, 186 added
    ok    resized plus moved cells 64, 0.06% of the base's (at most 4.0%)
    ok    no cell of the base removed ()
    ok    8 SRAMs keep place and orientation ()
    ok    2 supply nets keep their wires ()
    ok    2456 clock nets keep their connections and wires (0 changed: )
    ECO layout: held to the base

0 of 2,456 clock nets changed, against 10 in eco-4; the check's bad
inputs (a clock wire dropped among them) each fail with its message. The
ECO's mode files carry 0.06 ns of hold uncertainty on every clock and a
1.0 ns max transition in both modes, as read from the ECO's final
database, and fail without their two lines. The base's own checks pass on
the ECO layout: ten chains of 1310, 1310, 1310, 1310, 1310, 1310, 1309,
1309, 146 and 292 flops shift intact, no control output unknown after
reset on RTL, synthesized and ECO netlists, the SRAM clock pins 0.642 to
0.730 ns ahead of the mean clk_eq flop and the transmit stages' means
1.572 and 1.589 ns at the slow corner, at most 8 loads on a clock net,
utilization 59.57%, and hold buffers 1,177 cells, 19,220 µm², 1.20% of
the cell area (under 8%), all as in eco-4.

Sign-off
--------

``signoff run signoff/burst_equalizer_eco.toml --record`` (signoff 1.6d)
ran from the ECO's GDS and pin order for 57 min (DRC 3,444 s of it),
beside the base's sign-off::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 187 s
    PASS  slack        39 of 39 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 243 s
    OPEN  mutants      1 of 2 items passed, 548 s
    PASS  frozen       6 of 6 items passed, 556 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  lvs          10 of 10 items passed, 994 s
    PASS  rtl          7 of 7 items passed, 1727 s
    PASS  drc          3 of 3 items passed, 3444 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record

The frozen comparison with the base finds 0 changes in logic, ports,
pins, pin order, outline and clock tree. The mutant check is the pending
'tool:' row, with the same result as the base's (route-10).

Worst slack (ns), with 0.06 ns of hold uncertainty, from ``report.json``
(eco-4 in brackets where it differs):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - 0.156 / 0.056 (0.172 / 0.060)
     - 2.146 / 0.045 (2.146 / 0.073)
     - 2.826 / 0.038 (2.825 / 0.049)
   * - shift
     - 2.879 / 0.056 (2.878 / 0.060)
     - 4.861 / 0.045 (4.860 / 0.073)
     - 6.009 / 0.038 (6.009 / 0.049)

Cell area 1,597,612 µm², utilization 59.6%, 0 DRC markers, IR drop
0.080% (0.956 mV), power 75.2 mW (eco-4: 75.2). The worst setup path
(func, slow) runs from ``u_prefilter_design.outer[1]`` to
``u_prefilter_design.m1b[3]``; the worst hold path (func, fast) from
``u_intake.buffer_write_data[10]`` to ``u_buffer1.u_macro/A_DIN[10]``.

``make eco-hold-endpoints`` on the ECO's sign-off extraction: in each
mode 5 endpoints from 0.02 to 0.05 ns and none under 0.02 ns; the worst
is that SRAM data input at 0.0377 ns, the next four are scan inputs of
``u_estimator`` at 0.0494 to 0.0498 ns (eco-4: 4 endpoints in the bin,
worst 0.0491 ns).

Weakness
--------

Hold at the fast corner is met with the 0.06 ns uncertainty, but the
worst endpoint lies 0.011 ns lower than in eco-4 and under the flow's
hold margin of 0.05 ns. The hold repair runs before the route, on the
base's parasitics, and the routed wires of the changed nets differ from
eco-4's once the clock wires cannot give way (the flow's own fast hold
after the ECO fell from 0.049 to 0.038 ns); the path to u_buffer1's
A_DIN[10] was not traced further. No hold repair on the routed database
was added, since the target is met; the weakness stands here and in
``doc/closure.rst``.
