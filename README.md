# Burst equalizer

The burst equalizer is the GSM/EDGE uplink equalizer block of a
base-station baseband chip in IHP SG13G2. It takes two-branch samples of
normal bursts from the front end, removes the 8PSK symbol rotation,
estimates each branch's channel from the midamble, designs and applies a
two-branch prefilter, and runs an 8-state delayed-decision-feedback
sequence estimator with max-log soft bits for the channel decoder. The
downlink modulator's 72-bit transmit bus passes through it on its own
clock. It is one flat level, `burst_equalizer`, with eight 512x32 SRAMs,
clocked at 117 MHz (equalizer), 104 MHz (transmit bus) and 26 MHz
(register ring).

![placement of the base revision by unit](doc/floorplan.png)

Placement of the base revision of main (run route-12, release 2.0's RTL),
drawn from its final database by
`scripts/floorplan_image.py` (`make -f flow/Makefile floorplan-image`):
cells coloured by unit, the eight SRAMs outlined and named along the top
and bottom edges, the two transmit stages in red at the left and right
edges, and the signal pins as black marks on the edges. Cells named by
their module take its colour; gates that synthesis named only by number
take the unit of most of their neighbours on signal nets, so the edges
between units are approximate. Route pictures of each run stand in
`runs/`.

The interface is specified in `doc/interface.rst`, the design in
`doc/spec.rst`, the review findings with their fixes and tests in
`doc/design_review.rst`, the closure of both revisions in
`doc/closure.rst`, and what the chip must supply in
`doc/integration.rst`.

The block comes in two revisions. The base revision goes to first
silicon. The ECO revision is a scripted change of the base's routed
database (`flow/eco.tcl`, then `flow/eco_hold.tcl`, which repairs hold
once more on the extraction of the ECO's own route) with 0.06 ns of hold
uncertainty and a 1.0 ns max transition, and goes to the next stepping. It changes no RTL, so
`eco/` holds no patch. It adds and resizes cells, so that stepping changes
the front-end layers as well as metal (`doc/integration.rst`). In each
detailed route of the ECO, every clock net is held as special wires, so
that the router only avoids it and every clock wire stays as the base
routed it (`flow/eco_route.tcl`; `ECO_ROUTE` selects the form: `clocks`,
the default, in the ECO's own session; `scratch`, in a scratch session
read from a DEF, with the changed nets spliced back by
`scripts/def_splice.py`; `all`, every unchanged net held, the form of
run eco-6; `inplace`, nothing held, release 1.0's form, which
`make -f flow/Makefile eco-diagnosis` runs).

## State

### Releases

The releases are named by commit and run; the repository carries no tags.

| release | commit | runs | what it changed |
|---|---|---|---|
| 1.0 | a5406c6 | route-8, eco-4 | both revisions: the base for first silicon, the ECO at 0.06 ns of hold uncertainty and 1.0 ns max transition. The ECO's route moved 10 of 2,456 clock nets, the one own check that failed, listed in `signoff/pending`; `make signoff` exited 1 on it, after 4 h 42 min |
| 1.1 | f4640ac | route-10, eco-10 | the ECO holds every clock net as special wires in each of its detailed routes and legalizes new and resized cells clear of the clock wires, so every clock wire stays as the base routed it (runs eco-5 to eco-10); sign-off holds the committed pin orders to those built from each final database; the README's picture shows the placement by unit. The base revision is unchanged |

Release 1.1 is commit f4640ac. One `make signoff` on a fresh clone of that
commit, with an empty `build/` and nothing pulled or restarted, built both
revisions (runs route-10 and eco-10) in 3 h 1 min (10,833 s) and gave:

    SIGNOFF OPEN burst_equalizer (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record

`make signoff` exited 0: both sign-off runs, the views, every own check
of both revisions and the closing reports exited 0
(`sign-off exit: base 0, ECO 0; views 0; own checks 0; reports 0`).
Neither revision is signed off: the only open check is the mutant bar of
both, the 'tool:' rows of `signoff/pending`. Lock is not applicable in a
clone with no locked limits beside it; `signoff lock` passes in the
working checkout. The base's figures in that run equal route-8's (slack
by mode and corner, cells, area, DRC, drop, power, the own checks) and
its layout picture is identical to route-8's; the ECO keeps 0 of 2,456
clock nets changed, with 64 resized and 42 moved of the base's 101,112
cells (0.06%) and hold buffers at 1.20% of the cell area. The figures
below come from that run.

Closed: setup and hold at every corner in both modes, slew, capacitance
and fanout, antenna, DRC, LVS, static IR drop, equivalence with the
synthesized netlist and with the RTL, crossings, coverage and the bench on
RTL and netlists, the committed pin orders, and for the ECO its own
targets (0.06 ns hold uncertainty, 1.0 ns max transition, changed cells,
hold-buffer share, every clock wire kept) and sign-off's frozen
comparison with the base. Open, in `signoff/pending`: the mutant bar at
25 of 30 for both configurations (a 'tool:' row: the five survivors
change no output, and the proof's 20 s CPU limit did not grow with
`patience`, runs mutants-1 and mutants-2 (signoff 1.6d), and tried again
in route-9, route-10 and mutants-3 with the same result; no own check stands in,
since a proof of the survivors would repeat the command's own check, so
the reasons stand in the row). Weakness: the ECO's worst hold endpoint,
u_buffer1's A_DIN[10], is at 0.038 ns, met with the 0.06 ns uncertainty
but under the flow's 0.05 ns margin and 0.011 ns below eco-4's (run
eco-10). The design holds about 2.8 times its planned cells
(`runs/cell-count.rst`).

| target | specification | base (release 1.1) | ECO (release 1.1) |
|---|---|---|---|
| burst period | at most 2,048 cycles | 1,941 cycles (4 units), bench `test=workload` (route-10) | same RTL |
| testbench, RTL and netlists | every run passes | 17 of 17 bench items, gatesim 24 of 24 (route-10) | gatesim 24 of 24 (eco-10) |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 in control (route-10), open | the same (eco-10), open |
| coverage | 90% of lines and of branches | 98.7% of lines, 97.1% of branches (route-10) | same RTL |
| size | about 33,000 cells | 90,562 cells by unit at 4 units (place-4) | 186 cells added (eco-10) |
| outline | die at most 3,815,000 µm², 52% starting utilization | 2,466.24 x 1,546.02 µm, 3,812,856 µm², 52.04% (route-10) | unchanged (eco-10) |
| setup, every mode and corner, 5% OCV | met | 0.114 ns worst, func slow (route-10) | 0.156 ns worst, func slow (eco-10) |
| hold, every mode and corner | met, at 0.04 ns (base) and 0.06 ns (ECO) uncertainty | 0.050 ns worst, fast (route-10) | 0.038 ns worst, fast (eco-10) |
| max transition on core nets | 1.5 ns (base), 1.0 ns (ECO), SRAM pins their own | met (route-10) | met (eco-10) |
| antenna | no net over the ratio | none (route-10) | none (eco-10) |
| static IR drop | 2.5% per rail | 0.080% (0.955 mV), fed at every TopMetal1 pin (route-10) | 0.080% (0.956 mV) (eco-10) |
| power | | 75.2 mW (route-10) | 75.2 mW (eco-10) |
| SRAM clock lead | 0.6 to 0.8 ns | 0.642 to 0.730 ns, slow corner (route-10, own check) | the same (eco-10, own check) |
| transmit stages | within 300 ps of their mean | 1.572 and 1.589 ns stage means (route-10, own check) | the same (eco-10, own check) |
| hold buffers | under 8% of cell area (ECO) | 1.10% (route-10, own check) | 1.20% (eco-10, own check) |
| changed cells | at most 4% of the base's (ECO) | | 64 resized, 42 moved, of 101,112: 0.06% (eco-10, own check) |
| clock tree, SRAMs, pins, power grid | unchanged (ECO) | | frozen check passed; SRAMs and supply wires unchanged; 0 of 2,456 clock nets changed (eco-10, own check) |
| function | equivalent to the frozen netlist (ECO) | equiv and rtl passed (route-10) | equiv passed, rtl passed (eco-10) |
| DRC, LVS | clean | DRC 0 markers, LVS clean, SRAMs as black boxes (route-10) | DRC 0 markers, LVS clean (eco-10) |
| pin order | the committed order | equal to `doc/pin_order_base.txt`, rebuilt check (route-10) | equal to `doc/pin_order_eco.txt`, rebuilt check (eco-10) |

Release 1.0's figures (route-8, eco-4) are in those runs' records; the
base's are the same, and the ECO's differ in setup (0.172 ns), hold
(0.049 ns), moved cells (38) and clock nets (10 of 2,456 changed).

### Release 2.0, in progress

Main holds release 2.0, a derivative of the same block with the same
function at the ports, interfaces, SRAMs, clocks, modes and pins, in
fewer cells and a smaller die. It is not released yet: its release run,
one `make signoff` from a clean checkout, has not been made, and the
figures above remain release 1.1's. Where release 1.1's cells went, and the
plan of savings, is recorded in `runs/area-1.rst`. The changes:

- RTL of four units, each held to the unchanged model by its unit
  testbench over many seeds and at the input extremes, with the bounds of
  every word in `doc/spec.rst`: the intake derotates through carry-save
  trees of signed-digit rows, the channel estimator runs on one multiplier,
  prefilter design on one divider with Booth-coded products and clock-gated
  register groups, and the prefilter forms its products in radix-4
  carry-save form. Cycles a burst: estimator 1,073 (637 before), prefilter
  design 1,445 (1,178), the rest unchanged; a burst still takes 1,941 cycles.
- Flow: tie cells shared by up to 8 neighbouring loads (`flow/ties.py`),
  clock trees without dummy loads, the global route stage in two sessions,
  an SRAM clock tuning that cannot swing, and the ECO's second hold stage
  on its own extraction (`flow/eco_hold.tcl`, run eco-11: 0.038 to
  0.051 ns on release 1.1's base).

| figure | release 1.1 (route-10) | main (route-12) |
|---|---|---|
| cells by unit, hierarchy kept, no buffers | 90,562 | 70,295 (`make count`, commit 2710115) |
| cells as placed, fillers and antenna diodes aside | 101,112 | 73,774 |
| standard-cell area as placed | 1,594,968 µm² | 1,284,300 µm² |
| flip-flops | 10,916 | 9,804 |
| die | 2,466.24 x 1,546.02 µm, 3,812,856 µm² | 2,320.32 x 1,455.30 µm, 3,376,762 µm² |
| worst setup, slow corner | 0.114 ns | 0.080 ns (flow's extraction) |
| worst hold, fast corner | 0.050 ns | 0.050 ns (flow's extraction) |

`signoff run` on route-12's build (not the release run, not recorded)
gave `SIGNOFF FAIL burst_equalizer (not signed off): 28 passed; failed:
clocks, record; open: mutants`. Setup, hold, slew, equivalence with the
synthesized netlist and with the RTL, DRC (0), LVS, antenna, IR drop
(0.079%), crossings, coverage and the bench passed, and power fell from
75.2 to 49.4 mW. The clocks check failed on one register's clock slew,
150.11 ps against 150 ps at the typical corner; `flow/clock_branches.py`
now moves such a register off its trunk net, and at the tree stage its
slew falls from 0.357 to 0.157 ns (slow corner), but no routed layout with
that change has been signed off. The record check fails because the run
is held to release 1.1's recorded figures, which the release run of 2.0
replaces. The own checks all passed on route-12. The ECO on route-12 (its
new hold stage included) changed 44 and moved 30 of 73,774 cells, added
126, kept every one of the 2,323 clock nets, and kept hold buffers at
0.90% of the cell area. Its worst hold endpoint in the functional mode
file is a port path (sample_carrier[0] into the intake) at 0.024 ns:
met, but under the flow's 0.05 ns margin, because the ECO repairs hold
against `constraints/eco/flow.sdc`, which does not time that port path as
the mode file does. The mutant draw of the new RTL gives 25 of 30 and 18 of
20 in control; its survivors and their reasons are in `signoff/pending`.
`model/schedule.py` still gives release 1.1's cycles for the estimator and
prefilter design, because the model is kept as it is.

Between release 1.1 and these changes, main also changed the hand-off
views and the order of `make test`. The abstract LEF of each revision
carries the antenna gate and diffusion area behind each signal pin (run
views-1, on release 1.1's layouts). `make test` runs the flow's placement
beside the benches: `.ci/run` on a clean clone of b44c82a passed in
17 min 15 s, against 25 min 41 s with them in series (9e6f012).

Open items stand in `signoff/pending` with their figures.
`runs/signoff.csv` holds the figures that `signoff run --record` wrote on
both revisions; the record check holds later runs to them.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the unit testbenches, `signoff run
signoff/burst_equalizer.toml --only lock,design,bench,mutants,coverage`, and, beside them, the flow
through global placement, scan stitching and legalization; then the
flow's checks on that database (no unconstrained endpoint, no unmatched constraint, legal macros,
connected supplies), `signoff run --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the
floorplan and scan targets. Then `make eco-ci` runs `signoff run --early`
with the ECO's configuration on the same database, and holds the ECO's
mode files to 0.06 ns of hold uncertainty on every clock and 1.0 ns of
max transition (`scripts/check_eco_constraints.tcl`), with the bad inputs
of that check. `tests/flow/def_splice_bad_input.py` runs
`scripts/def_splice.py` (the splice of the ECO route's `scratch` form) on
small DEFs: a changed signal net must give its steps, and a changed clock
net, an unrouted net, an unknown routing statement and a new via by rule
must stop it. `tests/flow/lef_antenna_bad_input.py` runs
`scripts/lef_antenna.py` on a small abstract: the areas must be written
into each signal pin, and seven bad inputs (a pin missing from the table
or the LEF, a direction that differs, values already present, a supply
pin in the table, an unreadable line, a PIN without its END) must stop
it.

Other targets:

| command | what it does |
|---|---|
| `make place` | the flow through placement and timing repair at both corners, with checks and a picture |
| `make signoff` | both revisions from a clean checkout: the base to the GDS, its sign-off run while the ECO is built and signed off, the hand-off views of both, and the own checks of both; each sign-off run recorded in `runs/signoff.csv` |
| `make -f flow/Makefile base-routed` | the base's final routed database, `build/flow/6_final.odb` |
| `make -f flow/Makefile eco` | the ECO on a copy of the base's routed database and extraction, to its GDS in `build/eco/` |
| `make -f flow/Makefile eco-diagnosis` | the ECO stage in release 1.0's routing form (nothing held, `ECO_ROUTE=inplace ECO_KEEPOUT=0`) in `build/eco-diagnosis/`, with a DRC report for each pass of each detailed route and a DEF after each, and `scripts/eco_wire_moves.py`'s report of which route moves which clock net (`wire_moves.txt`) |
| `make -f flow/Makefile pin-order`, `eco-pin-order` | the pin order of each revision's final database, which sign-off's rebuilt check holds to `doc/pin_order_base.txt` and `doc/pin_order_eco.txt` |
| `make -f flow/Makefile floorplan-image` | the placement picture by unit from the final database (`FLOORPLAN_DB`, `FLOORPLAN_IMAGE`) |
| `make -f flow/Makefile views`, `eco-views` | hand-off views of each revision in `build/flow/views/` and `build/eco/views/`: GDS, abstract LEF with the antenna gate and diffusion area behind each signal pin (`scripts/pin_antenna.py`, `scripts/lef_antenna.py`), netlists with and without supplies, parasitics and a Liberty model for the slow, typical and fast corners, constraints for each mode, pin order |
| `make hold-endpoints` | hold endpoints by slack in both modes at the fast corner on sign-off's extraction (`HOLD_BINS` sets the bins); a report |
| `make eco-plan` | the ECO's plan on the base's sign-off extraction: nets over 1.0 ns of transition by cause (`scripts/slew_nets.tcl`) and hold endpoints by slack; reports |
| `make -k eco-checks` | the ECO's own checks below, on `build/eco/` |
| `make regress` | the bench at BRANCH_METRIC_UNITS 4 and 8 |
| `make -k checks-own` | the own checks below, on the final files |
| `make -k test-checks` | each own check on a bad input and on the good one, and synthesis on a misspelt kept register (`make test-keep`) |
| `make slack` | setup and hold WNS and TNS by clock and mode at the slow corner on the placed database (`SLACK_DB` names another), one OpenROAD session a mode; a report, not a check |
| `make count UNITS=4` | cell count and area by unit (`scripts/cells_by_unit.py build/count/4/cells.txt`) |
| `make kinds UNITS=4` | cells by unit and kind of operator, multipliers and reads by index by shape (`scripts/cells_by_kind.tcl`, `scripts/cells_by_kind.py`) |
| `make causes CAUSE_DB=FILE` | cells of a database by the flow step that made them, and flip-flops by unit (`scripts/cells_by_cause.py`; `--fanout 8` adds the fewest buffers that the nets over the fanout limit need) |
| `make slack-units SLACK_DB=FILE` | setup slack of every endpoint by unit, functional mode, slow corner, before routing (`scripts/slack_by_unit.tcl`) |
| `python3 -m model.schedule` | cycles per burst for 4 to 8 branch-metric units |
| `python3 -m model.equalizer` | bit error rates of the model through multipath channels |
| `python3 -m model.cases` | regenerates `tests/cases/` |

## Own checks

Five short scripts cover what `signoff` does not measure. `make -k
checks-own` runs them on the final files in `build/flow/` (the variables
`FINAL_DB`, `CTS_DB`, `SYNTH_NETLIST`, `FINAL_NETLIST` and `WORKLOAD_LOG`
name other files), and `make -k test-checks` makes a bad input for each one
and requires it to fail with its own message and the good input to pass.

`scripts/scan_shift.py` traces every chain from `scan_in[i]` to
`scan_out[i]` in a netlist written from the database and shifts 0011
repeated, then a random pattern, through all ten chains in Icarus with
scan_en and test_mode high, comparing each output bit with the bit driven
one chain length earlier. Only the scan paths and the cones of the clock,
reset and scan-enable pins are simulated, and the flop outputs of the kit's
cell models get 100 ps in a copy, because a zero-delay clock tree otherwise
lets a flop sample its neighbour's new value.

`scripts/reset_xcheck.py` runs `tests/reset/reset_xcheck_tb.sv` in Icarus
on the RTL (elaborated by Yosys, since Icarus does not parse the sources)
and on netlists. The three resets are held low for exactly their minimum
lengths, together from an unknown state and then each alone, with the
clocks running. The handshake and framing outputs (sample_ready,
soft_valid, soft_first, soft_last and ring_out_valid) must never be
unknown from the first assertion on, while the data buses are not judged.

`scripts/check_clocks.tcl` (`openroad -db FILE`) reads the database with
`constraints/func.sdc` and propagated clocks. At the slow and fast corners
it reports the insertion delay of each clock and requires the registers
that meet a port through logic alone to lie within 300 ps of their mean
(both transmit stages on clk_tx), the SRAM clock pins to run 0.6 to 0.8 ns
ahead of the mean clk_eq flop at the slow corner, and every clock net to
drive at most 8 loads. `CHECK_IDEAL=1` keeps the clocks ideal on a
database without a tree.

`scripts/check_area.py` gives the utilization (cells and SRAMs over the
core, without fillers) and the area of the `hold*` buffers that
`repair_timing -hold` inserts as a share of the cell area. The make target
holds them to 70%, the bin density limit, and under 8%.

`scripts/burst_cycles.py` reads `FIGURE cycles_per_burst` from the bench's
workload run at the RTL's BRANCH_METRIC_UNITS and requires at most 2,048
cycles, printing the model's period beside it.

### ECO revision

`scripts/check_eco_layout.py` compares the DEFs of the ECO and of its
base: resized plus moved cells at most 4% of the base's cells without
fillers and diodes, no cell of the base removed, every SRAM in its place
and orientation, the supply nets' wires and every clock net's connections
and wire segments unchanged. `scripts/check_eco_constraints.tcl` reads
each ECO mode file alone, writes it back through OpenSTA and requires at
least 0.06 ns of hold uncertainty on every clock and at most 1.0 ns of
max transition on the design. `make -k eco-checks` runs both, their bad
inputs (`tests/flow/eco_layout_bad_input.py`,
`tests/flow/eco_constraints_bad_input.py`), the base's scan, reset,
clock and area checks on the ECO layout, with the hold-buffer share held
under 8% of the cell area, and the hold endpoints by slack.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with numpy and pytest runs the
model; `.ci/run` installs those two if they are missing. Build outputs go
to `build/`.

The flow's own constraints (`constraints/flow.sdc`) leave scan_en and
test_mode free so that repair sees shift paths, and give those two ports a
two-cycle setup window against the functional clocks, because they settle
between patterns. Sign-off never reads that file: it holds both pins by
case analysis in `constraints/func.sdc` and `constraints/shift.sdc`.
