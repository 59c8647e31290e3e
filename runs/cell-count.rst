Cell count by unit
==================

The count comes from ``make count UNITS=N`` (``scripts/count_cells.tcl``,
the mapping of ``flow/synth.tcl`` with the hierarchy kept) and
``scripts/cells_by_unit.py``, on commit 9071cce. ABC's buffers
(sg13g2_buf_1) are left out, because the flow removes them before the
floorplan. Hierarchy stops optimization across unit boundaries, so the
totals lie above the flat netlist's: at 8 units the flow's flat synthesis
gives 81,440 instances (8 of them SRAMs) and 10,973 flops.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - cells at 8 units
     - cells at 4 units
     - flops at 4 units
   * - prefilter design
     - 4,500
     - 24,672
     - 24,672
     - 2,800
   * - trellis
     - 19,000
     - 30,176
     - 23,960
     - 2,469
   * - prefilter
     - 2,500
     - 19,379
     - 19,379
     - 2,034
   * - intake
     - 800
     - 10,089
     - 9,917
     - 460
   * - channel estimator
     - 2,500
     - 8,597
     - 8,597
     - 1,835
   * - ring
     - 1,600
     - 1,757
     - 1,747
     - 618
   * - SRAM wrappers
     - 
     - 1,128
     - 1,128
     - 264
   * - soft output
     - 600
     - 1,111
     - 1,122
     - 262
   * - top and glue
     - 1,100
     - 531
     - 531
     - 8
   * - transmit pipe
     - 400
     - 144
     - 144
     - 144
   * - total
     - 33,000
     - 97,584
     - 91,197
     - 10,894

The sizing parameter BRANCH_METRIC_UNITS moves only the trellis, by about
6,200 cells between 4 and 8. No setting comes near 33,000, so it is set to
4, the nearest, and the design stays about 2.8 times the planned size. The
design is neither padded nor cut to meet the estimate.

The excess sits in the arithmetic units. One 16x16 multiplier lane costs
about 1,550 cells in this mapping, whose parallel-prefix adders roughly
double the cells of Yosys's default adders. The prefilter performs two
complex multiply-accumulates a cycle (six multipliers) to stay within its
1,800-cycle stage budget, and prefilter design has two multipliers, two
dividers and 2,800 flops of estimate, recursion and staging state. The
intake derotates one sample of each branch a cycle with exact rounding,
which takes six constant products per branch. The channel estimator was
reworked from a least-squares estimate at all nine offsets (15,117 cells
in its own synthesis with the same mapping, 1,280 cycles a burst) to a correlation search with one least-squares
estimate (8,597 cells here, 637 cycles).
