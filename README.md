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

![placed layout](runs/place-3.png)

The interface is specified in `doc/interface.rst`, the design in
`doc/spec.rst`, and the review findings with their fixes and tests in
`doc/design_review.rst`.

## State

The RTL, the bit-true model and the testbench are complete at full size,
and the design is placed on its floorplan. It is **not signed off**: clock
trees, routing, the GDS and the whole sign-off run are still to come.
Figures below are from commit `HEAD` of this README's landing, with the
runs named in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| burst period | at most 2,048 cycles | 1,941 cycles (4 units) | bench `test=workload` |
| testbench | every run passes | 11 of 11 runs pass | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30, control passes | `make bench-mutants` |
| size | about 33,000 cells | 91,197 cells by unit at 4 units, 97,584 at 8 | `runs/cell-count.rst` |
| starting utilization | 52% | 52.05%, core 2,446.08 x 1,527.12 µm | place-4 |
| slow-corner placed timing, clk_eq | WNS no worse than -0.43 ns | 0.060 ns, ideal clocks | place-4 |
| clock trees, routing, GDS, sign-off | SIGNOFF PASS | not run yet | |

Open items stand in `signoff/pending` with their figures.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the unit testbenches, `signoff run
signoff/burst_equalizer.toml --only lock,design,bench,mutants`, and the flow
through global placement, scan stitching and legalization with its checks
(no unconstrained endpoint, no unmatched constraint, legal macros,
connected supplies), `signoff run --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the
floorplan and scan targets.

Other targets:

| command | what it does |
|---|---|
| `make place` | the flow through placement and timing repair at both corners, with checks and a picture |
| `make regress` | the bench at BRANCH_METRIC_UNITS 4 and 8 |
| `make count UNITS=4` | cell count by unit (`scripts/cells_by_unit.py build/count/4/cells.txt`) |
| `python3 -m model.schedule` | cycles per burst for 4 to 8 branch-metric units |
| `python3 -m model.equalizer` | bit error rates of the model through multipath channels |
| `python3 -m model.cases` | regenerates `tests/cases/` |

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
