Area analysis of release 1.1
============================

Release 1.1's base revision holds 101,112 cells as placed (fillers and
antenna diodes aside, the eight SRAMs included), against the estimate of
about 33,000. This record counts where they are, before any change to the
RTL, so that release 2.0's cuts are planned from measured figures. Every
table below was made on release 1.1's RTL and flow (commit e72276b, equal
to f4640ac in every RTL and base-flow file). The databases are those of a
base build of commit 284da2a, whose RTL and base stages are also equal to
release 1.1's (only ECO scripts differ), so its counts equal route-10's.

Cells by unit
-------------

``make count UNITS=4`` maps the RTL as ``flow/synth.tcl`` does, with the
hierarchy kept. The flow removes every buffer of the synthesized netlist
before the floorplan, so ABC's buffers are left out. The SRAM wrappers'
area holds the eight macros (637,759 µm²).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (µm²)
   * - prefilter design
     - 24,124
     - 2,800
     - 334,532
   * - trellis
     - 23,913
     - 2,469
     - 318,398
   * - prefilter
     - 19,150
     - 2,066
     - 255,856
   * - intake
     - 9,807
     - 460
     - 108,530
   * - channel estimator
     - 8,873
     - 1,835
     - 157,725
   * - ring
     - 1,759
     - 618
     - 40,820
   * - soft output
     - 1,133
     - 262
     - 20,358
   * - SRAM wrappers
     - 1,128
     - 264
     - 660,316
   * - top and glue
     - 531
     - 8
     - 5,028
   * - transmit pipe
     - 144
     - 144
     - 7,050
   * - total
     - 90,562
     - 10,926
     - 1,908,613

The flow's flat synthesis of the same RTL gives 79,223 cells without
buffers and SRAMs (10,916 flip-flops), because optimization crosses the
unit boundaries there.

Cells by kind
-------------

``make kinds UNITS=4`` (``scripts/cells_by_kind.tcl`` and
``scripts/cells_by_kind.py``) maps the design once as it is and once with
each kind of operator taken out, every operator left in its own form
(multiplies and the adds behind them apart). A kind's cells in a unit are
what the unit loses without it, so constants and sharing around each
operator are counted in place. Taking out multiplexers, comparators and
one-hot selects changes the optimization of the logic around them so much
that the difference is not a cost (some units grow), so they stay in the
rest with the control logic. Reads by index are counted the same way and
are unreliable for the trellis and intake (slightly negative). Without
alumacc the mapping holds 97,328 cells, above the 90,562 of the flow's
mapping, so the figures are estimates of scale, not exact shares.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - dividers
     - multipliers
     - adders
     - shifters
     - reads by index
     - rest
   * - trellis
     - 2,469
     - 0
     - 2,448
     - 12,361
     - 68
     - -491
     - 11,192
   * - prefilter design
     - 2,800
     - 1,654
     - 4,962
     - 3,625
     - 925
     - 2,998
     - 7,538
   * - prefilter
     - 2,066
     - 0
     - 6,004
     - 2,901
     - 1,154
     - -30
     - 7,796
   * - intake
     - 460
     - 0
     - 0
     - 9,402
     - 0
     - -196
     - 1,818
   * - channel estimator
     - 1,835
     - 0
     - 0
     - 1,384
     - 0
     - 271
     - 5,348

Multipliers by width (A x B bits): prefilter design 2 of 18x10, 2 of 18x9
and 2 of 8x8; prefilter 4 of 8x17 and 2 of 16x9; trellis 1 of 12x14, 2 of
14x8 and two small ones. The two fraction dividers of prefilter design
take 1,654 cells. The intake's derotation is written as sums of shifted
words: 20 adders and 16 subtractors of 31 bits take 9,402 of its cells.
Prefilter design reads its state through 4 reads of 16 bits and 4 of 18
bits from 16 entries and 2 of 18 bits from 8, and the prefilter selects
among three 768-bit words (the isolated multiplexers map to about 6,900
cells).

What the flow adds
------------------

``make causes CAUSE_DB=...`` (``scripts/cells_by_cause.py``) sorts the
cells of a database by the step whose names they carry.

.. list-table::
   :header-rows: 1

   * - step
     - placed (3_4_placed)
     - final (6_final)
     - area final (µm²)
   * - synthesized logic
     - 68,307
     - 68,313
     - 622,933
   * - synthesized flip-flops
     - 10,916
     - 10,916
     - 693,384
   * - global placement: fanout and slew buffers
     - 10,865
     - 10,865
     - 83,178
   * - tie cells
     - 5,510
     - 5,510
     - 39,989
   * - clock tree: buffers
     -
     - 2,387
     - 108,013
   * - hold repair
     -
     - 1,079
     - 17,620
   * - design repair: wire length, fanout, slew
     - 686
     - 789
     - 12,938
   * - clock tree: dummy loads
     -
     - 631
     - 9,424
   * - port buffers
     - 337
     - 337
     - 4,892
   * - setup repair
     - 2
     - 230
     - 1,816
   * - SRAM clock delay cells and output buffers
     -
     - 47
     - 782
   * - SRAMs
     - 8
     - 8
     - 637,759
   * - total (antenna diodes aside)
     - 96,631
     - 101,112
     - 2,232,727

The causes, in order of size:

- Fanout. The kit's Liberty sets a default maximum fanout of 8. On the
  database before placement (``--fanout 8``), 1,277 signal nets exceed it
  and need at least 6,566 buffers, scan_en alone 1,564 more, and 37 clock
  nets 1,538 that the clock tree supplies. Timing-driven global placement
  keeps its design repair, which inserted 10,266 buffers in 1,589 nets at
  an overflow of 0.634 and 195 more later, and the design repair after
  placement 684 for wire length. These 11,654 buffers lie about 3,500 above
  the fanout minimum, the rest going to slew and wire length.
- Ties. ``repair_tie_fanout -separation 0`` gives every load a tie cell
  of its own: 4,682 flip-flops without reset hold RESET_B high through
  one each, and the SRAMs' unused inputs take 824.
- The clock trees: 2,387 buffers for 10,916 flip-flops at 8 loads a net,
  and 631 dummy loads for balance.
- Hold repair: 1,079 delay cells.

Synthesis settings
------------------

The flat synthesis was run three ways on the same RTL, counted without
buffers and SRAMs:

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
   * - ``flow/abc.script`` (``map -B 0.9``, delay target 8,547 ps), release 1.1
     - 79,223
   * - area mapping (``strash; dch; map -a; topo`` and the same sizing) everywhere
     - 78,964 (-0.3%)
   * - delay mapping on the trellis's four files, area mapping on the rest
     - 81,135 (+2.4%)

Area mapping saves 259 cells, far less than the 5% that a count with
ABC's buffers suggests, and a split by source file costs cells, because
ABC then optimizes the two parts apart. Mapping is therefore no lever for
this release, and the flow keeps its single delay mapping.

Placed slack by unit
--------------------

``make slack-units SLACK_DB=...`` (``scripts/slack_by_unit.tcl``) gives
the worst setup slack of each unit's endpoints in the functional mode at
the slow corner, with ideal clocks and placement parasitics, and the
endpoints under each bound.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst before setup repair (ns)
     - worst after (ns)
     - under 0.5 ns after
     - under 1.0 ns after
     - under 2.0 ns after
   * - prefilter design
     - 8,296
     - -0.388
     - 0.051
     - 40
     - 113
     - 398
   * - prefilter
     - 6,199
     - 0.262
     - 0.262
     - 4
     - 8
     - 170
   * - trellis
     - 5,152
     - 0.297
     - 0.297
     - 13
     - 346
     - 830
   * - channel estimator
     - 3,888
     - 0.050
     - 0.050
     - 36
     - 81
     - 198
   * - intake
     - 1,055
     - -0.448
     - 0.067
     - 15
     - 43
     - 131
   * - ring bridge
     - 1,653
     - 2.843
     - 2.843
     - 0
     - 0
     - 0
   * - soft output
     - 723
     - 1.064
     - 1.064
     - 0
     - 0
     - 16
   * - SRAM data inputs (u_buffer0 to u_soft1)
     - 940
     - 0.197
     - 0.197
     - 32
     - 198
     - 256

Every large unit has paths within half a nanosecond of the period, so no
unit's mapping can be traded for area on slack alone. The intake and
prefilter design need setup repair today; a rewrite of either must not
lengthen its paths.

Plan of savings
---------------

The target is at most 80,900 placed cells, 20,212 fewer than release 1.1.
Each step below was chosen from the tables above. The flow's steps were
measured at placement on release 1.1's RTL; the RTL steps are targets for
each unit, with the fanout buffers that follow them (about 14 cells of
every 100 synthesized) counted in.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - expected cells
   * - tie cells shared by up to 8 neighbouring loads (measured: 5,510 to 869)
     - flow
     - -4,641
   * - clock tree without dummy loads
     - flow
     - -631
   * - derotation by fixed shift-and-add products, shared between phases
     - intake
     - -4,500
   * - multipliers and dividers shared in time, state in fewer registers
     - prefilter design
     - -9,000
   * - narrower products and accumulators by bound, fewer wide selects
     - prefilter
     - -5,700
   * - multipliers shared in time, fewer staging registers
     - channel estimator
     - -3,400
   * - total
     -
     - -27,872

The plan carries about 7,600 cells of margin over the target, because the
RTL steps are estimates. The trellis, whose add-compare-select loop sets
the clock, is left as it is.
