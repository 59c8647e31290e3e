Run place-4: long paths cut in the RTL
======================================

Commit 2819112, ``make -f flow/Makefile all`` with 4 threads,
BRANCH_METRIC_UNITS = 4. The flow is the one of place-3 with the placed
repair of commit 6a25dba. No clock tree is built yet, so every figure uses
ideal clocks.

On commit 5b0683f the same flow ended at::

    slow: setup wns -0.639 tns -5.98, hold wns -0.532 tns -25.04

Of the 50 worst clk_eq endpoints, 40 were ``u_prefilter.queue_data`` and 4
were in ``u_prefilter_design.u_divider_re`` and ``u_divider_im``. The rest
were estimator running sums and chain steps and one intake product, met by
less than 0.1 ns.

Causes and fixes
----------------

The divider formed the difference as the sum with a negated divisor, and
synthesis mapped the negation to a ripple chain of nor2 and inv pairs
(3.3 ns of the 8.55 ns path) ahead of the adder. Each step is now one sum
with the divisor inverted and the carry in set for a subtraction, split
into halves with the upper half formed for both carries, as in the
prefilter design's accumulators.

The prefilter rounded the scaled output with a 44-bit incrementer between
the scaled register and the saturation test, in the same cycle as the
write-queue load. Rounding now enters as the starting value of each
window's accumulation (half of the output step, a register set with the
shift), so the output stage holds only the limit and the left half's
negation. Latency and the port behaviour are unchanged.

The estimator's running sums and chain steps were written as ripple-carry
chains to save cells. With the two fixes above they became the worst paths
before repair (-0.34 ns on commit 455a567), so they now use one adder with
a carry-in bit. The lane totals and the offset comparison keep their ripple
chains, because making the lane totals adders as well cost 3% more cell
area in a trial synthesis.

Results
-------

The worst clk_eq slack by family before repair (``3_3_resized.odb``, ns).
Commits 455a567 and d054343 are the intermediate steps, each placed with
the same flow:

.. list-table::
   :header-rows: 1

   * - family
     - 5b0683f
     - 455a567
     - d054343
     - 2819112
   * - divider quotient
     - -2.32
     - 0.41
     - -0.46
     - -0.12
   * - u_prefilter.queue_data
     - -0.70
     - 2.00
     - 1.15
     - 1.96
   * - estimator running, snapshot
     - -0.08
     - -0.22
     - 0.07
     - -0.11
   * - estimator g_chain
     - -0.24
     - -0.34
     - 0.00
     - 0.32
   * - u_intake.product_high
     - -0.10
     - 0.02
     - -0.28
     - -0.34
   * - trellis branch metrics
     - 0.22
     - 0.36
     - -0.54
     - 0.31

A family whose RTL did not change moves by up to 0.9 ns between these runs
(the trellis branch metrics, the intake products), and the divider moves
by 0.87 ns between two runs of the same RTL. The mapping changes
throughout the design with any edit, so figures within about 0.5 ns of each
other do not rank two versions.

After repair::

    slow: setup wns 0.060 tns 0.00, hold wns -0.525 tns -27.33
    fast: setup wns 2.544 tns 0.00, hold wns -0.219 tns -11.72

.. list-table::
   :header-rows: 1

   * - figure
     - 5b0683f
     - 2819112
   * - clk_eq setup WNS / TNS, slow (ns)
     - -0.639 / -5.98
     - 0.060 / 0
   * - clk_eq setup WNS / TNS, fast (ns)
     - 2.544 / 0
     - 2.544 / 0
   * - clk_eq hold WNS, fast (ns)
     - -0.221
     - -0.219
   * - buffers inserted by the first repair pass
     - 232
     - 4
   * - cell area after scan (um2)
     - 1,301,676
     - 1,306,490
   * - cells by unit at 4 units
     - 91,197
     - 90,562
   * - flops by unit at 4 units
     - 10,894
     - 10,926

The intermediate runs ended at 0.053 ns (455a567) and 0.055 ns (d054343)
with no violating endpoint. repair_timing stops at its setup margin of
0.05 ns, so these figures say only that every path closed. The target at
this stage is a clk_eq WNS no worse than -0.43 ns, which is met. The worst
endpoints left are all within 0.3 ns of the margin: estimator running sums,
intake products, the prefilter design's multiplier terms (term_a, low1,
low2), the divider and the SRAM capture flops.

Hold is not repaired before the clock tree. Not checked in this run: the
clock tree, routing, parasitics from extraction, DRC, LVS and static IR
drop.
