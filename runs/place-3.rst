Run place-3: placement at 4 branch-metric units
===============================================

Commit 25b0f7d, ``make place`` with 8 threads, BRANCH_METRIC_UNITS = 4.
The flow ran synthesis, the floorplan from 52% starting utilization, the
power grid, global placement, scan stitching, repair_design and
repair_timing at both corners, and the floorplan and scan checks. No clock
tree is built yet, so every figure uses ideal clocks.

.. image:: place-3.png
   :width: 600

Floorplan and scan, from the logs::

    cell area 1301676 um2, macro area 637759 um2
    core 2442.72 x 1527.12 um, utilization 51.99%
    floorplan and scan targets met
    [INFO GPL-1005] Routability final weighted congestion: 1.1131

``signoff run --early`` on the placed database passed sdc (24 items),
constrained (19) and exceptions (3) in both modes.

Timing at placement, from ``openroad`` on 3_4_placed.odb with each mode's
own SDC:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, fast (ns)
   * - func
     - clk_eq
     - -1.220
     - -49.26
     - -0.221
   * - func
     - clk_tx
     - met
     - 0
     - met
   * - func
     - clk_ring
     - met
     - 0
     - met
   * - shift
     - clk_eq, clk_tx, clk_ring
     - met
     - 0
     - -0.221 (clk_eq)

The target at this stage is a clk_eq WNS no worse than -0.43 ns, so this
run misses it by 0.79 ns. Hold is not repaired before the clock tree.

repair_timing started from 99 violating endpoints and left 67::

       0* | ... |   -2.321 |  -20.8 |  -38.0 |  99 | u_prefilter_design.u_divider_re.quotient[0]/D
    final | ... |   -0.701 |   -5.8 |  -22.5 |  67 | u_prefilter_design.u_divider_re.quotient[0]/D

The worst paths after detailed placement, by endpoint::

    45 u_prefilter.queue_data       (rounding and saturation of y into the write queue)
     4 u_prefilter_design.u_divider_re and u_divider_im (partial, quotient)

Two causes are visible in the paths. The divider's add-or-subtract step
maps to a ripple chain of about 35 nor2 and inv pairs from
``divisor[0]`` (4.9 ns before the quotient select), although the flow maps
other adders to parallel-prefix form. The prefilter path from
``scaled_im`` to ``queue_data`` passes a chain of a dozen ``rebuffer``
cells that repair_timing strung on it, then an or4 and nor4 saturation
test and a rounding adder, 8.93 ns against 7.96 ns required. The next step
is to write the divider step as one adder with a conditionally inverted
operand and to register the saturation decision in the prefilter, then
place again.

Not checked in this run: global and detailed routing, the clock tree,
parasitics from extraction, DRC, LVS and static IR drop.
