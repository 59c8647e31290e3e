Run eco-4: the ECO revision in the release run of commit a5406c6
=================================================================

The same ``make signoff`` as run route-8 built the ECO once the base's
GDS existed: ``flow/eco.tcl`` with 8 threads on a copy of route-8's final
database and its flow extraction scaled to the corners, 34 min to the
ECO's GDS. Every figure below repeats run eco-3.

.. image:: eco-4.png

Plan
----

``make eco-plan`` on route-8's final database and sign-off's own
extraction, with the ECO's mode files: 20 nets over 1.0 ns at the slow
corner in each mode (12 long wires, 3 of high fanout, 5 weak drivers;
the slowest _036891_, sg13g2_a221oi_1, 1.167 ns), and 54 hold endpoints
under 0.06 ns at the fast corner in each mode, none under 0.02 ns. The
base's standard cells without fillers and diodes number 101,112, so the
4% budget is 4,044 cells.

Stage
-----

From the stage's log::

    slow at the base: setup wns 0.1140 tns 0.00, hold wns 0.0453 tns 0.00
    fast at the base: setup wns 2.8244 tns 0.00, hold wns 0.0302 tns 0.00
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

Own checks
----------

Run by the same ``make signoff`` (``make -k eco-checks``), with
``scripts/check_eco_layout.py`` against route-8::

    base cells without fill and diodes: 101112; ECO: 64 resized, 38 moved, 0 removed, 186 added
    ok    resized plus moved cells 64, 0.06% of the base's (at most 4.0%)
    ok    no cell of the base removed ()
    ok    8 SRAMs keep place and orientation ()
    ok    2 supply nets keep their wires ()
    MISS  2456 clock nets keep their connections and wires (10 changed: clknet_3_3_0_u_estimator.chain_clk\[0\], ...)

The clock-wire miss is the one own check that failed in the release run,
and it stands in ``signoff/pending`` (row eco_clock_wires; run eco-2 gives
the failed attempt to hold the wires). The ECO's mode files carry 0.06 ns
of hold uncertainty and a 1.0 ns max transition in both modes, as read
from the ECO's final database, and fail without their two lines. The
base's own checks pass on the ECO layout: ten chains shift intact, no
control output unknown after reset on RTL, synthesized and ECO netlists,
clock targets met, utilization 59.57%, hold buffers 1,177 cells, 19,220
µm², 1.20% of the cell area (under 8%). Each bad input fails with its
own message.

Sign-off
--------

``signoff run signoff/burst_equalizer_eco.toml --record`` (signoff 1.6d)
ran from the ECO's GDS for 1 h 30 min, beside the base's sign-off::

    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        39 of 39 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 398 s
    OPEN  mutants      1 of 2 items passed, 567 s
    PASS  frozen       6 of 6 items passed, 752 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  lvs          10 of 10 items passed, 1603 s
    PASS  rtl          7 of 7 items passed, 2486 s
    PASS  drc          3 of 3 items passed, 5347 s
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Worst slack (ns), with 0.06 ns of hold uncertainty:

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

Cell area 1,597,612 µm², utilization 59.6%, 0 DRC markers, IR drop 0.080%
(0.956 mV), power 75.2 mW. ``make eco-hold-endpoints`` on the ECO's
sign-off extraction: in each mode 4 endpoints from 0.02 to 0.05 ns (worst
``u_estimator.g_chain[0].part0[107]`` scan input, 0.0491 ns) and none
under 0.02 ns.
