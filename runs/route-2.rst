Run route-2: the frozen RTL through routing and a whole sign-off run
===================================================================

The RTL of commit 2819112 (place-4) from synthesis to the GDS with 8
threads, on the stages of commit 6fa4f5d after the clock trees (delay
cells after the SRAM leaf buffers, 20% slew and capacitance margins) and
the routed repair of commit 7175610, followed by the whole
``signoff run signoff/burst_equalizer.toml``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
     - note
   * - placed, ideal clocks
     - 0.060
     - -0.525
     - -0.219
     - before hold repair
   * - clock trees repaired
     - 0.043
     - 0.078
     - 0.050
     - 1,010 hold buffers
   * - global route, before repair
     - -1.057
     - -0.089
     - -0.009
     - global-route estimates
   * - global route, repaired
     - -0.479
     - 0.088
     - 0.047
     - no overflow
   * - routed, nominal extraction
     - 0.152
     - -0.225
     - -0.037
     - 0 router violations
   * - routed repair
     - 0.151
     - 0.035
     - 0.050
     - 422 cells changed, 803 nets rerouted

The clock branch stage moved three clk_tx registers to nearer leaves, split
seven first-level nets of gated estimator and soft-output trees (16 or 32
loads), and set the SRAM clocks 0.674 to 0.757 ns ahead of the mean
register arrival (2.815 ns). Global routing used 50.35% of Metal2, 52.68%
of Metal3, 8.18% of Metal4 and 15.83% of Metal5, with no overflow. Six
nets broke antenna rules after detailed routing and one round of diodes
cleared them. 153,593 filler cells closed the rows.

Sign-off
--------

Every check passed except these::

    FAIL  electrical   capacitance/func/slow_1p08V_125C: 4 pins over; worst u_soft0.u_macro/A_DOUT[29] 70.91 fF (at most 64)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.096208 ns, u_prefilter_design.term[1]$_DFFE_PN0P_/Q to u_prefilter_design.m1b[8]$_DFF_PN0_/D; 3 of 22211 endpoints miss, by 0.2373 ns in all
    FAIL  rtl          registers: 95 of 10964 registers' next states differ from the RTL
    OPEN  mutants      25 of 30 caught (5 others proved equivalent)

Hold passed at every corner in both modes, and gatesim (24 runs on both
netlists), equiv, crossings, structure, clocks, power, ir, routing, antenna
and lvs passed. DRC passed with the main and the extra rules (3,570 s).

The flow's repair read one nominal extraction for both corners, while
sign-off takes 1.12 times the capacitance at the slow corner. Both the
SRAM output nets (up to 274 µm to their capture flops, 63 fF nominal) and
the three setup endpoints lay inside that difference. The routed repair
now reads the extraction scaled as sign-off scales it, buffers SRAM
outputs that run more than 200 µm at the pin, and runs in two rounds.

The rtl check found 28 RTL registers with no partner, which synthesis
removed as constants or merged with equal registers (soft-decision
quad_low and mask_low bits, four hypothesis index bits, estimator sum
bits), and every difference came through them. They are listed under
``[[retimed]]`` in the sign-off configuration, so what they feed rests on
the check's random runs.

.. image:: route-2.png
