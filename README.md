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

![routed layout](runs/route-6.png)

The interface is specified in `doc/interface.rst`, the design in
`doc/spec.rst`, and the review findings with their fixes and tests in
`doc/design_review.rst`.

## State

The RTL is frozen at commit 2819112 (BRANCH_METRIC_UNITS = 4), and the
design is taken from synthesis to a GDS by `make signoff`. It is **not
signed off**. The last whole sign-off run (route-5, commit 0b5303c)
passed 26 checks, rtl and DRC among them, and failed antenna (2 nets),
electrical (slew at 2 SRAM inputs) and the mutant bar. A last ECO stage
(route-6, commit 9ce84c8) mends the first two, and signoff's checks of
the layout and timing on that layout pass, but DRC and rtl have not yet
run on it, so no whole sign-off run stands for the current flow. The
mutant bar stays open in `signoff/pending`, and the design holds about
three times its planned cells. Figures are from the runs named, which
`runs/runs.csv` lists with their commits.

| target | specification | measured | run |
|---|---|---|---|
| burst period | at most 2,048 cycles | 1,941 cycles (4 units) | bench `test=workload` |
| testbench | every run passes, on RTL and netlists | 12 of 12 runs; gatesim 24 of 24 | route-5 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 in control | route-5 |
| coverage | 90% of lines and of branches | 98.7% of lines, 97.1% of branches | route-5 |
| size | about 33,000 cells | 90,562 cells by unit at 4 units | place-4 |
| starting utilization | 52% | 52.04%, core 2,450.88 x 1,530.90 µm | route-5 |
| setup, slow corner, OCV | met | 0.114 ns worst (func, clk_eq) | route-5, route-6 |
| hold, every corner | met | 0.038 ns worst (fast corner, both modes) | route-6 |
| SRAM clock lead | 0.6 to 0.8 ns | 0.642 to 0.730 ns (slow corner) | route-5, own check |
| transmit stages | within 300 ps of their mean | 1.572 and 1.589 ns stage means | route-5, own check |
| max transition | 1.5 ns, and each pin's own limit | met | route-6 |
| antenna | no net over the ratio | none | route-6 |
| static IR drop | 2.5% per rail | 0.080% (0.955 mV), fed at every TopMetal1 pin | route-6 |
| hold buffers | under 8% of cell area (ECO) | 1.10% | route-5, own check |
| DRC, LVS | clean | DRC 0 markers (route-5), LVS clean (route-6, SRAMs as black boxes) | route-5, route-6 |

Open items stand in `signoff/pending` with their figures.
`runs/signoff.csv` holds the figures that `signoff run --record` wrote on
route-5's layout; the record check holds later runs to them.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the unit testbenches, `signoff run
signoff/burst_equalizer.toml --only lock,design,bench,mutants,coverage`, and the flow
through global placement, scan stitching and legalization with its checks
(no unconstrained endpoint, no unmatched constraint, legal macros,
connected supplies), `signoff run --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the
floorplan and scan targets.

Other targets:

| command | what it does |
|---|---|
| `make place` | the flow through placement and timing repair at both corners, with checks and a picture |
| `make signoff` | the flow to the GDS and the hand-off views from a clean checkout, the whole sign-off run recorded in `runs/signoff.csv`, and the own checks |
| `make -f flow/Makefile views` | hand-off views of the final layout in `build/flow/views/`: GDS, abstract LEF, netlists, parasitics and a timing model for each corner, constraints for each mode |
| `make regress` | the bench at BRANCH_METRIC_UNITS 4 and 8 |
| `make -k checks-own` | the own checks below, on the final files |
| `make -k test-checks` | each own check on a bad input and on the good one, and synthesis on a misspelt kept register (`make test-keep`) |
| `make slack` | setup and hold WNS and TNS by clock and mode at the slow corner on the placed database (`SLACK_DB` names another), one OpenROAD session a mode; a report, not a check |
| `make count UNITS=4` | cell count by unit (`scripts/cells_by_unit.py build/count/4/cells.txt`) |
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
