Run route-5: chain removal at global route, then the whole sign-off
===================================================================

The flow of commit 08b0aaf (the kept registers of route-4, and the
rebuffer chains removed after the setup repair at global route) from
synthesis to the GDS with 8 threads on a new machine, in about 75
minutes, followed by ``make signoff`` at commit 0b5303c: the hand-off
views, the whole ``signoff run signoff/burst_equalizer.toml --record`` and
the own checks. The RTL is the frozen one of commit 2819112.

Stages
------

Each line is the flow's own report at the end of the stage (slow and fast
corners loaded together, parasitics estimated until the routed stages,
which read the extraction scaled to each corner):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - note
   * - placed and repaired
     - 0.050 / 0
     - -0.221
     - hold not repaired before the tree
   * - clock trees repaired
     - -0.077 / -0.08
     - 0.050
     - 800 hold buffers
   * - global route, before repair
     - -1.115 / -92.86
     - -0.064
     - no overflow (25.5% of the resources used)
   * - global route, after repair
     - -0.352 / -3.01
     - 0.038
     - 74 rebuffer cells in series removed
   * - routed, first repair round
     - -0.144 / -0.20 as routed, 0.114 / 0 after
     - 0.050
     - 493 cells changed or added, 15 SRAM outputs buffered
   * - routed, second repair round (final)
     - 0.114 / 0
     - 0.050
     - 12 cells, 21 nets routed again

Global route, before and after the change
-----------------------------------------

The placement and the trees are those of route-4 to the cell: both runs
gave the same stage lines up to global route. There, route-4's setup
repair strung about 50 rebuffer cells on one net and ended at -1.165 ns;
here the 74 rebuffer cells that fed only another one were removed and a
pass of sizing and swapping followed, which ended at -0.352 ns. The worst
paths at global route then ran from ``u_estimator.partial_kind[1]`` into
lane 1's ``current[32]`` to ``current[35]`` through the kept
``partial_sum`` flops, and into the prefilter design's ``term_a``; the
routed repair closed both families.

The router ended both rounds with no violation, and 154,168 filler cells
closed the rows. Design area (cells and SRAMs, without fillers) is
2,232,473 um2, 60% of the core.

Sign-off
--------

The whole run (``signoff run signoff/burst_equalizer.toml --record``) took
just over two hours, since its DRC shared the machine with the ECO of
route-6. Worst slack by mode and corner (ns), from its figures:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - 0.114 / 0.079
     - 2.143 / 0.067
     - 2.823 / 0.050
   * - shift
     - 2.869 / 0.079
     - 4.854 / 0.067
     - 6.005 / 0.050

Twenty-six checks passed, among them rtl, which failed on route-3's
layout: with the 28 registers kept by name it proves all 34,253 compare
points but 127 that rest on its random cycles. DRC found no marker, LVS
matched (the SRAMs as black boxes), static IR drop was 0.080% (0.955 mV),
power 75.2 mW, cell area 1,594,714 um2, utilization 59.5%. Three checks
did not pass::

    FAIL  antenna      2 nets break an antenna rule: net42814 on Metal3 at wire43143/A (ratio 211.65, at most 200.00),
                       net36529 on Metal3 at u_buffer3.u_macro/A_DIN[7] (ratio 446.75, at most 200.00)
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_buffer1.u_macro/A_DIN[2] 0.6844 ns (at most 0.5952),
                       u_soft0.u_macro/A_REN 0.5986 ns (at most 0.5952)
    OPEN  mutants      83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

The flow's own reports had both misses: ``check_antennas`` after each
routed repair round listed the two nets, and ``report_check_types``
after the second round listed A_DIN[2]. The repair rounds route changed
nets again but run no antenna repair afterwards, and repair_design
buffers long nets without upsizing a weak driver, so each round's
rerouting left a few nets over a rule. route-6 adds a last ECO stage for
them. The own checks ran after the sign-off on this layout: all ten chains
shift (1,309 or 1,310 flops on each clk_eq chain, 146 on clk_tx, 292 on
clk_ring), no control output is unknown after reset on the RTL and both
netlists, the SRAM clock pins run 0.642 to 0.730 ns ahead of the mean
clk_eq flop at the slow corner, the transmit stages' means are 1.572 and
1.589 ns, no clock net drives more than 8 loads, utilization is 59.50%,
hold buffers are 1.10% of the cell area (1,070 cells), and a burst takes
1,941 cycles. Standard-cell area after scan replacement, at the
floorplan, was 1,314,749 um2.

.. image:: route-5.png
   :width: 600
