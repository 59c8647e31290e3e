Run route-3: repair on the corners' capacitance, then the whole sign-off
=======================================================================

The routed database of route-2 (``5_2_route.odb``, RTL of commit 2819112)
through the routed repair rounds (the first at commit e45bfbf, the second
at c1fc63f, which only parameterized the same script), the fillers and
the GDS, with 8 threads, followed by the whole
``signoff run signoff/burst_equalizer.toml``.

Repair rounds
-------------

Each round reads a fresh extraction scaled to 1.12 times the capacitance
at the slow corner and 0.88 times at the fast one, as sign-off reads it.
The first round's view of the routed design agreed with route-2's
sign-off to 1 ps::

    slow as routed: setup wns -0.095 tns -0.23, hold wns -0.197 tns -1.45
    SRAM outputs buffered at the pin: 22
    repair changed or added 567 cells; 1064 nets are routed again

The second round found three endpoints that the first round's rerouting
had moved::

    slow as routed: setup wns -0.038 tns -0.11, hold wns 0.019 tns 0.00
    repair changed or added 14 cells; 33 nets are routed again
    slow after repair: setup wns 0.014 tns 0.00, hold wns 0.084 tns 0.00
    fast after repair: setup wns 2.722 tns 0.00, hold wns 0.051 tns 0.00

Both rounds' detailed routing ended with no violation, and 153,544 filler
cells closed the rows.

Sign-off
--------

Worst slack by clock, mode and corner (ns), from the sign-off run's path
reports (``path`` is the group of the bounded crossings):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_eq setup / hold
     - clk_tx setup / hold
     - clk_ring setup / hold
   * - func, slow
     - 0.014 / 0.084
     - 3.615 / 0.413
     - 18.237 / 0.412
   * - func, typical
     - 1.950 / 0.070
     - 4.150 / 0.243
     - 19.870 / 0.225
   * - func, fast
     - 2.693 / 0.051
     - 4.450 / 0.147
     - 20.776 / 0.128
   * - shift, slow
     - 20.253 / 0.084
     - 23.300 / 0.413
     - 19.776 / 0.413
   * - shift, typical
     - 22.029 / 0.070
     - 23.835 / 0.243
     - 21.409 / 0.225
   * - shift, fast
     - 23.017 / 0.051
     - 24.135 / 0.147
     - 22.315 / 0.128

Every check of the whole run passed except three::

    ERROR rtl      nothing behind [[retimed]] changed in the random cycles (u_estimator.g_lane[0].current[32], ... and 92 more)
    OPEN  mutants  25 of 30 caught (5 others proved equivalent)
    ERROR record   runs/signoff.csv has no row for burst_equalizer

Gatesim (24 runs on the synthesized and the final netlist), equiv,
crossings, structure, size, slack, clocks (clock-pin slew 133 ps at the
typical corner, port registers within 224 ps of their mean), electrical,
antenna, routing, power (74.7 mW), ir (0.086%, 1.03 mV, fed at every
TopMetal1 pin shape), lvs and drc (main and extra rules, 0 markers, 3,547
s) passed. The SRAM outputs and the three setup endpoints of route-2 are
mended.

The rtl check had failed in route-2 on 28 RTL registers that synthesis
removes as constants or merges with equal registers. Listed under
``[[retimed]]``, they rest on the check's random runs, and those runs,
which drive the ports at random, never start a burst, so nothing behind
the registers moved and the check stopped with an error. The list was
taken out again, and ``signoff run --only rtl`` on the same database then
found the 95 registers fed by the unmatched ones, as in route-2, which
stand in ``signoff/pending``::

    OPEN  rtl  5 of 6 items passed, 921 s
        fail registers: 95 of 10964 registers' next states differ from the RTL

Keeping those registers by name through synthesis would let the check
match them, and needs a new netlist.

The same database was run again with ``--record`` to write
``runs/signoff.csv``. That run gave the same results, with the record
check not applicable while recording.

The own checks (``make -k checks-own test-checks``) passed on the same
files: ten chains of 1,305 or 1,306 (clk_eq), 146 (clk_tx) and 292
(clk_ring) flops shift intact; no control output unknown after reset in
the RTL, the synthesized and the final netlist; port registers within
219 ps of their mean (clk_eq, slow corner), the clk_tx stages at 1.567 and 1.586 ns;
SRAM clock pins 0.649 to 0.708 ns ahead of the mean clk_eq register at
the slow corner (0.315 to 0.476 ns at the fast corner, not judged); no
clock net over 8 loads; utilization 59.51% with hold buffers at 1.29% of
the cell area; 1,941 cycles a burst.

.. image:: route-3.png
