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

Placement of the base revision of release 2.0 (run route-14),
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
| 2.0 | c78c3f1 | route-14, eco-15 | the same function at the ports in 27% fewer cells and an 11% smaller die, both revisions laid out anew: the RTL of four units rewritten, tie cells shared and trees built without dummy loads; the ring bridge executes writes whatever replies wait uncollected, and the ring node's mark comes from one flop; the ECO holds the clock nets while its antenna round inserts diodes |

Release 2.0 is commit c78c3f1. One `make signoff` on a fresh clone of
that commit, with an empty `build/` and nothing pulled or restarted,
built both revisions (runs route-14 and eco-15) in 2 h 19 min (8,327 s) and gave:

    SIGNOFF OPEN burst_equalizer (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN burst_equalizer_eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record

`make signoff` exited 0: both sign-off runs, the views, every own check
of both revisions and the closing reports exited 0
(`sign-off exit: base 0, ECO 0; views 0; own checks 0; reports 0`). Neither revision is signed
off: the only open check of both is the mutant bar, under the rows of
`signoff/pending`. Lock is not applicable in a clone with no locked
limits beside it; `signoff lock` passes in the working checkout. The
figures below come from that run.

What changed from release 1.1:

- RTL of four units, each held to the unchanged model by its unit
  testbench over many seeds and at the input extremes, with the bounds of
  every word in `doc/spec.rst`: the intake derotates through carry-save
  trees of signed-digit rows, the channel estimator runs on one multiplier,
  prefilter design on one divider with Booth-coded products and clock-gated
  register groups, and the prefilter forms its products in radix-4
  carry-save form. Cycles a burst: estimator 1,073 (637 before), prefilter
  design 1,445 (1,178), the rest unchanged; a burst still takes 1,941 cycles.
  Where release 1.1's cells went, and the plan of savings, is recorded in
  `runs/area-1.rst`.
- Ring: a write is executed whatever replies wait uncollected, since only
  reads wait for room in the reply FIFO, and the node keeps a write or
  read frame's decision in one flop, so a reset asserting at the eighth
  byte's edge gives the mark 0x01 or 0x02 and never 0x00 or 0x03. The ring
  unit testbench covers both, the second by a sweep of the rst_eq_n
  assertion on gate netlists with a delay per gate.
- Flow: tie cells shared by up to 8 neighbouring loads (`flow/ties.py`),
  clock trees without dummy loads, the global route stage in two sessions,
  an SRAM clock tuning that cannot swing, far registers moved off any
  clock net to a leaf, the ECO's second hold stage on its own extraction
  (`flow/eco_hold.tcl`), and the clock nets held as special wires while
  the ECO's antenna round inserts diodes.
- Outline derived again from the cells as built: 2,319.84 x 1,455.30 µm,
  same pin edges, order and layers, same SRAM rows.

Run route-13, the first clean-checkout run of the ring mend (commit
a379fd8), gave the same base; its ECO (run eco-13) left two clock nets of
the trellis without wires, because the antenna round's diodes made the
global router drop them, and failed sign-off's routing, LVS and
parasitics checks. The ECO built again on that base with the fix (run
eco-14, commit e9cf2cc) gave SIGNOFF OPEN with only the mutant rows open,
before the release run.

| target | specification | base, release 2.0 | ECO, release 2.0 | base, release 1.1 (route-10) | ECO, release 1.1 (eco-10) |
|---|---|---|---|---|---|
| burst period | at most 2,048 cycles | 1,941 cycles (4 units), bench `test=workload` (route-14) | same RTL | 1,941 cycles | same RTL |
| testbench, RTL and netlists | every run passes | 17 of 17 bench items, gatesim 24 of 24 (route-14) | gatesim 24 of 24 (eco-15) | 17 of 17, 24 of 24 | 24 of 24 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 in control (route-14), open | the same (eco-15), open | 25 of 30, 19 of 20, open | the same, open |
| coverage | 90% of lines and of branches | 98.8% of lines, 97.3% of branches (route-14) | same RTL | 98.7%, 97.1% | same RTL |
| size | about 33,000 cells | 73,869 cells as placed with the SRAMs, fillers and antenna diodes aside (route-14); 70,319 by unit (`make count`, f971786) | 166 cells added (eco-15) | 101,112 as placed; 90,562 by unit | 186 added |
| standard-cell area as placed | | 1,286,315 µm², 9,805 flip-flops (route-14) | | 1,594,968 µm², 10,916 flip-flops | |
| outline | die at most 3,815,000 µm², 52% starting utilization | 2,319.84 x 1,455.30 µm, 3,376,063 µm², 52.00% (route-14) | unchanged (eco-15) | 2,466.24 x 1,546.02 µm, 3,812,856 µm², 52.04% | unchanged |
| setup, every mode and corner, 5% OCV | met | 0.027 ns worst, func slow (route-14) | 0.107 ns worst, func slow (eco-15) | 0.114 ns | 0.156 ns |
| hold, every mode and corner | met, at 0.04 ns (base) and 0.06 ns (ECO) uncertainty | 0.052 ns worst, fast (route-14) | 0.051 ns worst, fast (eco-15) | 0.050 ns | 0.038 ns |
| max transition on core nets | 1.5 ns (base), 1.0 ns (ECO), SRAM pins their own | met (route-14) | met (eco-15) | met | met |
| clock slew | 150 ps | 96 ps worst, typical corner (route-14) | 96 ps (eco-15) | met | met |
| antenna | no net over the ratio | none (route-14) | none (eco-15) | none | none |
| static IR drop | 2.5% per rail | 0.070% (0.84 mV), fed at every TopMetal1 pin (route-14) | 0.070% (0.84 mV) (eco-15) | 0.080% (0.955 mV) | 0.080% (0.956 mV) |
| power | | 50.4 mW (route-14) | 50.4 mW (eco-15) | 75.2 mW | 75.2 mW |
| SRAM clock lead | 0.6 to 0.8 ns | 0.653 to 0.727 ns, slow corner (route-14, own check) | the same (eco-15, own check) | 0.642 to 0.730 ns | the same |
| transmit stages | within 300 ps of their mean | 1.493 and 1.504 ns stage means (route-14, own check) | the same (eco-15, own check) | 1.572 and 1.589 ns | the same |
| hold buffers | under 8% of cell area (ECO) | 0.76% (route-14, own check) | 0.87% (eco-15, own check) | 1.10% | 1.20% |
| changed cells | at most 4% of the base's (ECO) | | 64 resized, 38 of them moved, of 73,869: 0.09% (eco-15, own check) | | 64 resized, 42 moved, of 101,112: 0.06% |
| clock tree, SRAMs, pins, power grid | unchanged (ECO) | | frozen check passed; SRAMs and supply wires unchanged; 0 of 2,367 clock nets changed (eco-15, own check) | | frozen passed; 0 of 2,456 clock nets changed |
| ECO hold endpoints after its route | 0.05 ns, the flow's margin | | 0.0503 ns worst, u_intake.current_carrier[1] (eco-15, `make eco-hold-endpoints`) | | 0.038 ns (u_buffer1 A_DIN[10]) |
| function | equivalent to the frozen netlist (ECO) | equiv and rtl passed (route-14) | equiv passed, rtl passed (eco-15) | passed | passed |
| DRC, LVS | clean | DRC 0 markers, LVS clean, SRAMs as black boxes (route-14) | DRC 0 markers, LVS clean (eco-15) | clean | clean |
| pin order | the committed order | equal to `doc/pin_order_base.txt`, rebuilt check (route-14) | equal to `doc/pin_order_eco.txt`, rebuilt check (eco-15) | equal | equal |

Release 1.1 is commit f4640ac: one `make signoff` on a fresh clone built
both revisions (runs route-10 and eco-10) in 3 h 1 min and gave SIGNOFF
OPEN for both with only the mutant rows open, and exited 0. Release 1.0's
figures (route-8, eco-4) are in those runs' records.

`runs/signoff.csv` holds the figures that `signoff run --record` wrote on
both revisions in release 2.0's run; the record check holds later runs to
them.

### Open items

| item | figure | reason | where |
|---|---|---|---|
| mutant bar, both revisions | 25 of 30 caught (26 needed), 18 of 20 in control | tool: the proofs run under a fixed 20 s CPU limit whatever the patience (run mutants-4). Four survivors change no output, each with its reason in the row. No own check stands in, since a proof of the survivors would repeat the command's own check | `signoff/pending`, rows `mutants` |
| mutant prefilter_design.sv:393 | every burst's outputs 14 cycles earlier, values unchanged | the bench compares soft words, not cycles, and holds the twelve runs allowed; the prefilter unit test's cycle check catches it | `signoff/pending`, rows `mutants:all` |
| last data bits of the right half, noiseless, late bursts on long channels | soft bits 337 to 347 wrong in 1, 5 and 9 of 30 hilly bursts at offsets 0, +3 and +4 (2, 7 and 19 bits) and 8 of 30 late_taps bursts at +4 (18 bits), mostly at ±127 | the prefilter's window for the last outputs reaches past sample 155, which counts as zero; not mended | the model test's listed misses, `doc/spec.rst` (Prefilter) |
| soft bit 231, one hilly burst | wrong at offsets -4, 0, +3 and +4 in 1 of 30 noiseless hilly bursts | not established; the model test's seeds do not reach it | `doc/spec.rst` (Prefilter), `scripts/noiseless_misses.py` |
| setup margin of the base | 0.027 ns at the slow corner, func mode (u_prefilter_design.state[0] to digits2[26]) | met; the least of any release | run route-14 |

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
