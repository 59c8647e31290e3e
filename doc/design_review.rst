Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding below held for the plan. The table gives the
failing case, its severity, the fix that the design carries, and the test or
run that covers it. Bench runs are named by their plusargs (``test=workload``),
model tests by their file under ``tests/model/``, and flow runs by their
record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A half stepping every 16 cycles at 8 branch-metric units needs
       state 7's survivor 9 cycles after its decision, so a 10 to 13 cycle
       loop reads stale survivors.
     - high
     - Each half steps every max(2I, I - 1 + L) cycles with I = 64/N, and
       the two halves alternate.
     - ``model/schedule.py`` table; trellis unit test at N = 4 and 8;
       ``test=workload`` figure
   * - 2
     - Running backward from the midamble, the left half sees a reversed,
       non-minimum-phase channel, so its soft bits are near random.
     - high
     - Prefilter design also runs on the conjugate time-reversed problem,
       and the left half is written mirrored with its own channel.
     - ``tests/model/`` error rates per half; ``test=late_taps``
   * - 3
     - With bursts queued, prefilter design overwrites the channel of a
       burst that still waits for the trellis.
     - medium
     - Channels and soft-bit scales travel in the header of the combined
       slot, and the offset in the descriptor.
     - ``test=workload`` (a different channel in every burst) and
       ``test=stalls``
   * - 4
     - Intake write, estimator read and prefilter read meet on one burst
       buffer.
     - medium
     - Fixed priority, with the loser asking again. The order is intake,
       prefilter, estimator: the prefilter reads each sample once, and
       behind the estimator it set a burst period of 2,512 cycles.
     - ``test=workload`` at one sample a cycle, and its cycles per burst
   * - 5
     - A back-to-back table load loses writes, since a crossing takes 5 to
       10 ring cycles and the ring cannot stall.
     - high
     - Four-entry asynchronous command and reply FIFOs, frames marked taken
       or refused at their last byte, retry by the master, ring wins the
       table memory.
     - ``test=table`` (512 words back to back, read back)
   * - 6
     - A reset of one side during a ring access overwrites word 0 or breaks
       the SRAM address hold.
     - high
     - Commands cross through the FIFO, either reset clears both FIFO sides,
       frames are refused while clk_eq is in reset, and rst_eq_n clears
       ``enable``.
     - ``test=reset_min`` (each reset in each cycle of a ring transfer)
   * - 7
     - A 10 ns shift budget is below the ring's 15 ns, and a false path on
       scan_out removes its hold check.
     - medium
     - 15 ns each way in shift, 4.3 ns on scan ports in func.
     - ``signoff run --early`` in CI, both modes
   * - 8
     - Path metrics of 12 or 13 bits wrap after a few saturated branch
       metrics, and a wrapped metric looks smallest.
     - medium
     - 14-bit modulo path metrics compared by the sign of their
       difference, branch metrics saturated at 4095.
     - ``test=max_metrics``; trellis unit test with saturated metrics
   * - 9
     - 6,000 scan flops alone take 0.38 mm2, so the planned outline gives
       56 to 58% once scan is added.
     - high
     - Starting utilization counts the scan-replaced netlist with the SRAMs.
     - the first floorplan's utilization, held by ``scripts/check_floorplan.py``
   * - 10
     - At 4 branch-metric units the trellis needs about 2,000 cycles, over
       the 1,800-cycle stage rule.
     - medium
     - The stage rule holds at 8 units, and the model states the burst
       period for every N from 4 to 8.
     - ``model/schedule.py`` table; ``scripts/regress.sh`` at N = 4 and 8
   * - 11
     - At a 0.19 ns clock slew the SRAM inputs need 1.0 ns of hold at the
       slow corner, so a 0.4 ns early clock leaves 0.35 ns short.
     - medium
     - SRAM clock pins 0.6 to 0.8 ns early, one delay cell per SRAM input
       budgeted.
     - hold at the SRAM data inputs in sign-off, run route-3 (met at every
       corner), and ``scripts/check_clocks.tcl`` for the SRAM clock lead
   * - 12
     - The units summed to 31,500 cells.
     - low
     - Wrappers, queues and glue listed at 1,100, ring at 1,600.
     - first synthesis count by unit in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A reset of one side of a ring FIFO leaves the other pointer in
       place, so old commands, ``enable`` among them, run again, and a
       short reset can go unseen by clk_ring.
     - high
     - Either reset clears both sides of both FIFOs and discards replies.
       Frames are refused until both sides are out of reset. Minimum reset
       lengths cover a clk_ring cycle.
     - ``test=reset_min``, ``test=reset_eq``, ``test=reset_ring``
   * - 14
     - No unit removes the 3π/8 rotation of EDGE 8PSK, so real samples give
       wrong channels and metrics while unrotated test bursts pass.
     - high
     - The intake derotates sample *k* by e^(-j3πk/8). The model's bursts
       carry the standard's rotation.
     - every bench run with bursts; intake unit test
   * - 15
     - Read data has no defined way back onto a ring that cannot stall.
     - high
     - A collect frame carries the oldest reply, and reads beyond four
       outstanding are refused. Only a read waits for room in the reply
       FIFO, so writes are executed while replies wait uncollected.
     - ``test=table``; ring unit test (writes behind four uncollected
       replies, a write queued behind them across rst_ring_n)
   * - 16
     - A ring reset in mid-frame leaves this node, or the next, reading
       frames shifted by some bytes.
     - high
     - A frame is one run of exactly eight valid bytes followed by idle.
       Other runs are not acted on, and after a reset the node waits for
       valid low.
     - ``test=reset_ring``, ``test=table``
   * - 17
     - Order and sign of the soft bits on soft_data are open, so a decoder
       built to another reading fails on every burst.
     - medium
     - Burst order, byte position, padding and sign are specified.
     - every bench run with bursts (exact soft words)

ECO plan review
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A slew buffer placed beside the sink leaves the driver on the same
       wire with nearly the same load, so the violation moves to the new
       buffer's input and the repair ends on upsizing, which eats the 4%
       budget of changed cells.
     - high
     - The ECO repairs slew with repair_design, which puts repeaters
       along the wire and buffers beside the driver, and upsizes only
       combinational drivers. The nets over 1.0 ns are counted by cause
       on the base before the ECO is planned.
     - ``scripts/slew_nets.tcl`` on the base's sign-off parasitics, and
       the changed-cell share of ``scripts/check_eco_layout.py``
   * - 19
     - A resized or moved flop reroutes a clock leaf, which the frozen
       clock-tree comparison of sign-off does not see, while the 0.06 ns
       uncertainty takes fast-corner hold from about +0.04 ns to about
       +0.02 ns.
     - medium
     - Every sequential master is barred from sizing, every cell of the
       base is locked while the new cells are legalized, and clock nets
       are marked dont_touch and never lose their wires. Hold buffers are
       added at the capture side. Since dont_touch does not stop the
       detailed router from moving a clock wire, every clock net is also
       held as special wires in each route of the stage (case 23).
     - clock-wire comparison of ``scripts/check_eco_layout.py``, and its
       bad input with one clock segment dropped
   * - 20
     - Run one after the other, ``make signoff`` for both revisions takes
       up to about 7.4 hours of an 8-hour session.
     - medium
     - The base's sign-off starts as soon as its GDS exists and runs while
       the ECO is built and signed off.
     - the durations of runs route-7 and eco-3, given in the README
   * - 21
     - An ECO mode file that lost its two tightened lines would still pass
       sign-off at the base's limits.
     - low
     - The ECO's constraints are read back in each mode and held to 0.06
       ns of hold uncertainty on every clock and 1.0 ns of max transition,
       in CI and in ``make signoff``.
     - ``scripts/check_eco_constraints.tcl`` and
       ``tests/flow/eco_constraints_bad_input.py`` (base mode files and an
       ECO mode file without the two lines)

Release 1.1 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - With ``build/`` lost, the base's routed database (about 2 h 25 min)
       and the release run (about 4 h 42 min) together take about 7 h of
       an 8-hour session before any attempt on the ECO can run.
     - high
     - The release run starts first from a clean clone and builds the
       base; the diagnosis and the attempts run on copies of the base's
       routed database that it writes.
     - the start times in the run records of the release run and the
       attempts, and the release run's duration in the README
   * - 23
     - Putting moved clock wires back and routing again need not end,
       and holding only the clock nets still lets signal nets move, so a
       wire spliced back after a separate route can short the original
       of a moved neighbour.
     - high
     - The held nets are never put back: the router reads them only as
       special wires to avoid, and each held net gets its own wire back
       untouched after the call. New and resized cells are legalized
       clear of the clock nets' lower-metal shapes, so no changed pin lies
       under a held clock wire.
     - the clock-wire comparison of ``scripts/check_eco_layout.py`` on
       the ECO's DEF, and sign-off's DRC and LVS of the ECO
   * - 24
     - The main ECO route and the antenna round's route wrote one DRC
       report, so the report showed only the last route, and the antenna
       round, a second full route, may be the one that moves a clock wire.
     - medium
     - Each detailed route of the stage writes its own report, and the
       diagnosis target writes one a pass and a DEF after each route.
     - run eco-5 (the diagnosis)
   * - 25
     - A clock-wire miss left open makes ``make signoff`` exit 1 while
       the release asks every own check to pass.
     - medium
     - The release entry in the README gives the exit status of
       ``make signoff`` and the check that caused it; a miss that stands
       is listed in ``signoff/pending`` with its figure and cause.
     - the release 1.1 entry of the README
   * - 26
     - The ECO adds and resizes cells, so its stepping changes the
       front-end layers as well as metal, and a mask plan that expects a
       metal-only change would be wrong.
     - low
     - The integration notes state which layers the next stepping
       changes.
     - ``doc/integration.rst``, Revisions and files

Release 2.0 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The flow removes every buffer before the floorplan, so a synthesis
       count that keeps ABC's buffers overstates what a mapping saves.
       Without buffers, area mapping saves far less than a fifth, and
       the cells must come from the RTL and from what the flow adds.
     - high
     - Cells are counted without buffers at synthesis and by the step
       that made them as placed. Area mapping saved 259 of 79,223 cells
       and is not used; the flow's tie cells and dummy loads and the
       RTL of four units carry the savings.
     - ``runs/area-1.rst`` and the placed count of each run
   * - 28
     - Equivalence and the RTL comparison hold the new netlist to the new
       RTL, not to release 1.1, and the 48 cased bursts do not reach the
       input extremes, so a word narrowed to what the cases reach passes
       every check and wraps on a stronger channel.
     - medium
     - Every narrowed word is sized from a worst-case bound over the
       whole input range, given in the specification, and each
       rewritten unit is held to the unchanged model at the extremes.
     - the bounds in ``doc/spec.rst`` and the unit testbenches' runs at
       the input extremes
   * - 29
     - Five of the six survivors named in the pending rows sit in units
       that this change rewrites, and a new survivor that changes an
       output would hide under the same keys.
     - medium
     - The mutant check runs again on the new RTL, and the pending rows
       are written again from the new draw, each survivor with its
       reason; a survivor that changes an output gets a row of its own.
     - the mutant check of the release run and the rewritten rows
   * - 30
     - The ECO repairs hold before its route, on the base's parasitics,
       so the same stage on a new base would likely miss the flow's
       0.05 ns margin again.
     - low
     - A second ECO stage repairs hold on the extraction of the ECO's
       route, with only hold buffers added, legalized clear of the
       clock wires and routed with every clock net held
       (``flow/eco_hold.tcl``).
     - the ECO's hold-endpoint report after its route
   * - 31
     - Flip-flops keep about half the cell area, so a quarter fewer
       cells shrinks the core by about a tenth, not a quarter.
     - low
     - The outline is derived from the measured cell area after scan
       replacement, so it shrinks only as far as the area does.
     - the floorplan's utilization report and the release run's die
       area
