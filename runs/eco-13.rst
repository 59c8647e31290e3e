Run eco-13: the ECO of the clean-checkout run, two clock nets left open
======================================================================

The ECO revision built by the ``make signoff`` of run route-13 (commit
a379fd8) on that run's base, with 8 threads::

    ECO cells: 161 added, 64 resized, 38 moved, 0 removed; 499 nets are routed again
    held: 2365 nets as special wires, 71048 shapes (0 patches grown by one unit); 499 nets routed
    [INFO GRT-0015] Inserted 8 diodes.
    antenna round 1: 8 diodes on 5 nets: net28762 net28757 net28750 net28738 net12496
    held: 2363 nets as special wires, 70978 shapes (0 patches grown by one unit); 5 nets routed
    hold buffers added: 5; 10 nets are routed again
    slow after the ECO: setup wns 0.1073 tns 0.00, hold wns 0.0557 tns 0.00
    fast after the ECO: setup wns 2.7949 tns 0.00, hold wns 0.0503 tns 0.00

Sign-off of the ECO (``--record``, in the same run)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  bench        17 of 17 items passed, 77 s
    PASS  crossings    6 of 6 items passed, 124 s
    FAIL  parasitics   0 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  corners      12 of 12 items passed, 138 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  macros       7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  clocks       22 of 22 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 302 s
    PASS  sdc          24 of 24 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 401 s
    PASS  frozen       6 of 6 items passed, 426 s
    OPEN  mutants      1 of 2 items passed, 458 s
    FAIL  routing      5 of 6 items passed, 470 s
    PASS  power        5 of 5 items passed, 476 s
    PASS  ir           2 of 2 items passed, 584 s
    FAIL  lvs          9 of 10 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 2613 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL burst_equalizer_eco (not signed off): 26 passed; failed: routing, lvs, parasitics; open: mutants; not applicable: lock, levels, faults, record

The three failures name the same two nets::

    fail opens: 2 of 74458 signal nets open: clknet_leaf_256_u_trellis.gated_clk (...), clknet_leaf_230_u_trellis.gated_clk (...)
    fail opens: 2 opens: clknet_leaf_256_u_trellis.gated_clk is in 9 pieces, ...

and the own layout check found them too::

    MISS  2367 clock nets keep their connections and wires (2 changed: clknet_leaf_230_u_trellis.gated_clk, clknet_leaf_256_u_trellis.gated_clk)

Cause. The first detailed route held 2,365 clock nets and the antenna
round after it only 2,363: between the two, ``repair_antennas`` placed
three of its diodes beside the two nets' routes (ANTENNA_21 at 1512.48,
253.26 µm by clknet_leaf_256, ANTENNA_16, 18 and 20 at y 264.6 µm by
clknet_leaf_230), and the global router dropped both nets' wires. The
ECO routes only the nets of new cells and holds every clock net that
still has a wire, so nothing routed the two again. A replay of the stage
up to its first route (4 threads) showed both wires present before it and
restored after it, so the loss lies in the antenna repair.

Fix (commit e9cf2cc). Every clock net is held as special wires, out of the
global router's reach, while ``repair_antennas`` inserts diodes, and
``eco_thaw`` stops the stage if a clock net that was routed when the stage
froze it has no wire at its end. On the base of this run, with the wire of
clknet_leaf_256 destroyed by hand, ``eco_thaw`` stops with "clock nets
without their wire: clknet_leaf_256_u_trellis.gated_clk"; on the base as
it is, it passes. The ECO was built again on the same base with the fix
(run eco-14).

The other own checks of this ECO passed: 64 resized plus moved cells
(0.09% of the base's), hold buffers 0.87% of the cell area, utilization
58.04%, and the base's scan, reset and clock checks.
