Run route-7: the base revision from a clean checkout
====================================================

``make signoff`` ran from a fresh clone of commit f73e534 with an empty
``build/``, 8 threads for every flow stage. Before the routing stages ran,
the clone moved to 742fbed (antenna repair in every round whether or not a
net breaks a rule) and, at the first routed repair round, to ef34cbd (the
hold stage on the final wires): make was stopped as that round's
extraction began and started again on the same build folder. Nothing that
the earlier stages read differs between the three commits, so make rebuilt
none of them, and the layout is the one a clean run of ef34cbd gives.
Later pulls (up to 78f8488) touched only the ECO, the views recipe, the
own checks and documents. Synthesis to the first detailed route took
1 h 59 min, and the rest of the flow to the GDS 1 h 16 min, on a machine
shared with other runs.

Flow
----

From the stages' logs::

    antenna round 1: 2 diodes
    antenna after 1 rounds of repair (2 diodes, ratio margin 10%): 0 nets over a rule      (5_2_route)
    SRAM input drivers upsized: 18, left to repair_design: 1
    repair changed or added 559 cells; 1006 nets are routed again                          (5_3_route_repaired)
    SRAM input drivers upsized: 1, left to repair_design: 0
    repair changed or added 11 cells; 19 nets are routed again                             (5_4_route_eco)
    hold buffers added: 1; 2 nets are routed again                                         (5_5_route_hold)
    safety net: 0 nets over an antenna rule
    safety net: 0 SRAM inputs over their slew limit
    safety net: nothing to do, the database is written unchanged                           (5_6_signoff_eco)

Flow report on each stage's own extraction (flow constraints, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - hold fast
   * - 5_3_route_repaired
     - 0.114
     - 0.066
     - 0.050
   * - 5_4_route_eco
     - 0.114
     - 0.032
     - 0.041
   * - 5_5_route_hold
     - 0.114
     - 0.065
     - 0.050
   * - 5_6_signoff_eco
     - 0.114
     - 0.065
     - 0.050

The figures repeat rounds-1 exactly, as the stages repeat at a fixed
thread count.

Sign-off
--------

``signoff run signoff/burst_equalizer.toml --record`` started as the GDS
was written and took 2 h 12 min (DRC 7,251 s of it), beside the ECO's
build and sign-off::

    PASS  antenna      1 of 1 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 569 s
    PASS  slack        39 of 39 items passed, 586 s
    OPEN  mutants      1 of 2 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  lvs          10 of 10 items passed, 1962 s
    PASS  rtl          7 of 7 items passed, 3486 s
    PASS  drc          3 of 3 items passed, 7251 s
    SIGNOFF OPEN burst_equalizer (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock was not applicable in the clone, which has no locked limits beside
it to compare. Worst slack by mode and corner (ns):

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

Die 3,812,856 µm² (goal at most 3,815,000), cell area 1,595,050 µm²,
utilization 59.5%, static IR drop 0.080% (0.955 mV), power 75.2 mW, rtl
with 127 of 34,253 compare points resting on random cycles, coverage
98.7% of lines and 97.1% of branches. The record replaced route-5's
figures in ``runs/signoff.csv``.

The own checks (``make -k checks-own test-checks``, run by hand beside
the sign-off on the same files) all passed, and each failed on its bad
input: ten chains shift intact, no control output unknown after reset,
SRAM clock lead 0.642 to 0.730 ns, transmit stage means 1.572 and 1.589
ns, at most 8 loads a clock net, utilization 59.51%, hold buffers 1.10%
of the cell area, 1,941 cycles a burst.

Worst paths
-----------

Setup, func, slow corner, from sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``
(clock tree and most of the logic left out)::

    Startpoint: u_prefilter_design.outer[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_eq)
    Endpoint: u_prefilter_design.m1b[5]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_eq)
                        0.0373    0.0006    2.7671 ^ u_prefilter_design.outer[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         7   41.0618    0.2247    0.4897    3.2568 v u_prefilter_design.outer[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         5   68.4776    0.8931    0.8117    7.4483 ^ _203079_/Y (sg13g2_nor2_1)
         8   75.3595    0.2537    0.5411    7.9894 ^ place30319/X (sg13g2_buf_2)
         1   10.8607    0.0615    0.2984   10.0949 ^ place30101/X (sg13g2_buf_4)
                        0.0615    0.0009   10.0958 ^ u_prefilter_design.m1b[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                             0.1141   slack (MET)

Hold, func, fast corner, from ``timing/func/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_intake.buffer_write_data[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_eq)
    Endpoint: u_buffer3.u_macro (rising edge-triggered flip-flop clocked by clk_eq)
                        0.0194    0.0020    0.9514 ^ u_intake.buffer_write_data[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   16.9337    0.0563    0.1463    1.0977 ^ u_intake.buffer_write_data[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   62.9181    0.0879    0.1023    1.2000 ^ place36539/X (sg13g2_buf_2)
                        0.1219    0.0132    1.2132 ^ u_buffer3.u_macro/A_DIN[5] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                        0.0233    0.0002    0.8604 ^ u_buffer3.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                  0.0400    0.9004   clock uncertainty
                                  0.2626    1.1630   library hold time
                                             0.0502   slack (MET)

The hold path ends at an SRAM data input: the SRAM's clock runs 0.7 ns
ahead of the flops by design, and its 0.26 ns hold time takes most of
that lead.

Hold endpoints
--------------

``make hold-endpoints`` on sign-off's fast-corner extraction, with the
sign-off mode files, one session a mode. These are where the ECO
revision starts.

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - under 0.02 ns
     - 0.02 to 0.05 ns
     - over 0.05 ns
   * - func
     - 28,657
     - 0
     - 0
     - 28,657
   * - shift
     - 22,400
     - 0
     - 0
     - 22,400

The worst endpoint in both modes is u_buffer3 A_DIN[5] at 0.0502 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
     - route-7
   * - setup, func slow (ns)
     - 0.114
     - 0.114
     - 0.114
   * - hold, fast (ns)
     - 0.050
     - 0.038
     - 0.050
   * - hold, slow (ns)
     - 0.079
     - 0.051
     - 0.065
   * - antenna nets over a rule
     - 2
     - 0
     - 0
   * - SRAM inputs over 0.5952 ns
     - 2
     - 0
     - 0
   * - DRC markers
     - 0
     - not run
     - 0
   * - whole sign-off
     - FAIL
     - not run
     - OPEN (mutants only)
