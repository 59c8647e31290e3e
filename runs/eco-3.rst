Run eco-3: the ECO revision on route-7
======================================

``make signoff`` built the ECO in the same build folder as route-7, once
the base's GDS existed: ``flow/eco.tcl`` (commit c4cae73 and later, the
stage of eco-1) with 8 threads on a copy of route-7's final database and
its flow extraction scaled to the corners.

Plan
----

``make eco-plan`` on route-7's final database and sign-off's own
extraction, with the ECO's mode files:

.. list-table::
   :header-rows: 1

   * - count
     - func
     - shift
   * - nets over 1.0 ns at the slow corner
     - 20
     - 20
   * - of them long wires (pins over 300 µm apart)
     - 12
     - 12
   * - of them high fanout (6 loads or more)
     - 3
     - 3
   * - of them weak drivers
     - 5
     - 5
   * - hold endpoints under 0.06 ns at the fast corner (0.04 ns uncertainty)
     - 54
     - 54
   * - of them under 0.02 ns
     - 0
     - 0

The slowest net is _036891_ (sg13g2_a221oi_1, one load, 254 µm) at
1.167 ns. The plan followed: repeaters or driver-side buffers for the long
wires and fanout nets, upsizing only for the weak drivers on short wires,
and hold buffers at the capture side of every endpoint that the extra
0.02 ns of uncertainty brings under the flow's 0.05 ns margin (98 found by
the stage, since it counts from the flow's own extraction and margin).
The base's standard cells without fillers and diodes number 101,112, so
the 4% budget is 4,044 cells.

Stage
-----

From the stage's log, the base read with the ECO's flow constraints::

    slow at the base: setup wns 0.1140 tns 0.00, hold wns 0.0453 tns 0.00
    fast at the base: setup wns 2.8244 tns 0.00, hold wns 0.0302 tns 0.00
    _266694_/A2                             1.00    1.17   -0.17 (VIOLATED)
    frozen: 13377 cells, 2456 clock nets
    [INFO RSZ-0034] Found 146 slew violations.
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 88 buffers in 94 nets.
    [INFO RSZ-0046] Found 98 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO RSZ-0098] No setup violations found
    ECO cells: 186 added, 64 resized, 38 moved, 0 removed; 564 nets are routed again
    antenna after 1 rounds of repair (3 diodes, ratio margin 10%): 0 nets over a rule
    slow after the ECO: setup wns 0.1719 tns 0.00, hold wns 0.0599 tns 0.00
    fast after the ECO: setup wns 2.8255 tns 0.00, hold wns 0.0491 tns 0.00

repair_design counts 146 slew violations because it works to 80% of the
1.0 ns limit (the flow's 20% slew margin). The 38 moved cells are among
the 64 resized ones, which grew and were legalized again; no unchanged
cell moved.

Own checks
----------

``make -k eco-checks`` and ``make eco-final-constraints`` on the ECO's
files, ``scripts/check_eco_layout.py`` against route-7::

    base cells without fill and diodes: 101112; ECO: 64 resized, 38 moved, 0 removed, 186 added
    ok    resized plus moved cells 64, 0.06% of the base's (at most 4.0%)
    ok    no cell of the base removed ()
    ok    8 SRAMs keep place and orientation ()
    ok    2 supply nets keep their wires ()
    MISS  2456 clock nets keep their connections and wires (10 changed: clknet_3_3_0_u_estimator.chain_clk\[0\], ...)

The clock-wire miss stands in ``signoff/pending`` (run eco-2 gives the
failed attempt to hold them). The base's own checks pass on the ECO
layout: ten chains shift intact (1,310 to 146 flops), no control output
unknown after reset on RTL, synthesized and ECO netlists, SRAM clock lead
0.642 to 0.730 ns at the slow corner, at most 8 loads a clock net,
utilization 59.57%, and hold buffers 1,177 cells, 19,220 µm², 1.20% of
the cell area (under 8%). Each check's bad input fails with its own
message.

Sign-off
--------

``signoff run signoff/burst_equalizer_eco.toml --record`` ran from the
ECO's GDS for 2 h 0 min, beside the base's sign-off::

    PASS  electrical   19 of 19 items passed, 361 s
    PASS  slack        39 of 39 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 465 s
    OPEN  mutants      1 of 2 items passed, 652 s
    PASS  frozen       6 of 6 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  lvs          10 of 10 items passed, 2099 s
    PASS  rtl          7 of 7 items passed, 3223 s
    PASS  drc          3 of 3 items passed, 7186 s
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Slack and electrical judged the ECO's mode files, with 0.06 ns of hold
uncertainty and a 1.0 ns max transition. equiv proved the ECO against the
base's synthesized netlist, and frozen compared it with route-7's routed
database (logic, ports, pins, pin order, outline, clock tree). Worst slack
(ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - 0.172 / 0.060
     - 2.146 / 0.073
     - 2.825 / 0.049
   * - shift
     - 2.878 / 0.060
     - 4.860 / 0.073
     - 6.009 / 0.049

The worst hold path runs from ``u_prefilter_design.h_re[79]`` to the scan
input of ``u_estimator.g_chain[0].part0[107]``, 0.0491 ns after 0.06 ns
of uncertainty. Cell area 1,597,612 µm², utilization 59.6%, IR drop
0.080% (0.956 mV), power 75.2 mW. The record wrote the ECO's figures to
``runs/signoff.csv``, in place of two rows that an aborted run on missing
files had left there.
