# project entry points; flow stages live in flow/Makefile
SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF = signoff run signoff/burst_equalizer.toml
SIGNOFF_ECO = signoff run signoff/burst_equalizer_eco.toml
FLOW = $(MAKE) -f flow/Makefile

.PHONY: test model units bench bench-mutants flow-resize flow-ci place signoff regress count kinds causes slack-units checks-own test-checks test-keep slack hold-endpoints
.PHONY: eco-final-constraints eco-plan eco-ci eco-constraints test-eco-constraints eco-layout test-eco-layout eco-own eco-hold-endpoints eco-checks
.PHONY: own-scan own-reset own-clocks own-area own-burst test-scan test-reset test-clocks test-area test-burst

# the test command of the README and of CI; the flow's placement for its
# checks (8 threads) runs beside the benches and the mutant check
test:
	$(MAKE) -j4 model units bench-mutants flow-resize
	python3 tests/flow/def_splice_bad_input.py
	python3 tests/flow/lef_antenna_bad_input.py
	$(FLOW) ci
	$(MAKE) eco-ci

model:
	python3 -m pytest -q tests/model tests/unit/ring/test_ring_model.py tests/unit/ctrl/test_models.py

units:
	bash tests/unit/ctrl/run.sh
	bash tests/unit/ring/run.sh 2
	python3 tests/unit/estimator/run_test.py --seeds 4
	python3 tests/unit/prefilter/run.py
	python3 tests/unit/prefilter/run_extremes.py
	python3 tests/unit/trellis/run_test.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j 4

flow-resize:
	$(FLOW) resize

bench-mutants:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/mutants -j 6

regress:
	bash scripts/regress.sh

count:
	mkdir -p build/count/$(UNITS)
	OUT=build/count/$(UNITS) UNITS=$(UNITS) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
		yosys -c scripts/count_cells.tcl > build/count/$(UNITS)/log.txt

# cells by unit and kind: one mapping with nothing taken out and one
# without each kind of operator, side by side
KINDS = none multiply add shift index
kinds:
	mkdir -p build/kinds/$(UNITS)
	for kind in $(KINDS); do \
		OUT=build/kinds/$(UNITS) UNITS=$(UNITS) KIND=$$kind RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
			yosys -c scripts/cells_by_kind.tcl > build/kinds/$(UNITS)/log_$$kind.txt 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed = 0 ] || { echo "a mapping failed: build/kinds/$(UNITS)/log_*.txt"; exit 1; }
	cd scripts && python3 cells_by_kind.py ../build/kinds/$(UNITS)

place:
	$(FLOW) all checks image

# the whole sign-off of both revisions from a clean checkout. Each
# revision's sign-off starts once its GDS and pin order exist and runs in the background
# while the rest is built: the ECO, the hand-off views and the own checks.
# Each command records its figures in runs/signoff.csv. The reports that
# read sign-off's extraction come last.
signoff:
	$(FLOW) gds pin-order
	mkdir -p build/signoff
	{ $(SIGNOFF) --out build/signoff/burst_equalizer --record > build/signoff/burst_equalizer.log 2>&1; echo $$? > build/signoff/burst_equalizer.rc; } & \
	if $(FLOW) eco eco-pin-order; then \
		{ $(SIGNOFF_ECO) --out build/signoff/burst_equalizer_eco --record > build/signoff/burst_equalizer_eco.log 2>&1; echo $$? > build/signoff/burst_equalizer_eco.rc; } & \
	else \
		echo 1 > build/signoff/burst_equalizer_eco.rc; \
	fi; \
	$(FLOW) views eco-views checks image final-image floorplan-image; views=$$?; \
	$(MAKE) -k checks-own test-checks eco-checks; own=$$?; \
	wait; \
	$(MAKE) -k hold-endpoints eco-plan eco-hold-endpoints; reports=$$?; \
	tail -n 1 build/signoff/burst_equalizer.log build/signoff/burst_equalizer_eco.log; \
	base=$$(cat build/signoff/burst_equalizer.rc); eco=$$(cat build/signoff/burst_equalizer_eco.rc); \
	echo "sign-off exit: base $$base, ECO $$eco; views $$views; own checks $$own; reports $$reports"; \
	exit $$(( base || eco || views || own || reports ))

# own checks on the final files, every one of them under make -k
include flow/config.mk
OWN_THREADS = 4
CHECKS = build/checks
FINAL_DB ?= $(OUT)/6_final.odb
CTS_DB ?= $(FINAL_DB)
SYNTH_NETLIST ?= $(OUT)/1_synth.v
FINAL_NETLIST ?= $(CHECKS)/6_final.v
SETTING := $(shell sed -nE 's/.*parameter int BRANCH_METRIC_UNITS = ([0-9]+).*/\1/p' rtl/burst_equalizer.sv)
WORKLOAD_LOG ?= build/regress/$(SETTING)/run.test=workload,seed=1.log
OWN_OPENROAD = THREADS=$(OWN_THREADS) openroad -no_init -threads $(OWN_THREADS)

checks-own: own-scan own-reset own-clocks own-area own-burst

$(CHECKS)/6_final.v: $(FINAL_DB)
	mkdir -p $(CHECKS)
	printf 'read_db $(FINAL_DB)\nwrite_verilog $@\n' > $(CHECKS)/write_netlist.tcl
	$(OWN_OPENROAD) -exit $(CHECKS)/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1

own-scan: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --work $(CHECKS)/scan_shift

own-reset: $(FINAL_NETLIST)
	python3 scripts/reset_xcheck.py --rtl design.json --netlist $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST) --work $(CHECKS)/reset_xcheck

own-clocks:
	$(OWN_OPENROAD) -exit -db $(CTS_DB) scripts/check_clocks.tcl

own-area:
	$(OWN_OPENROAD) -python -exit scripts/check_area.py $(FINAL_DB) --max-utilization 70 --max-hold-share 8

$(WORKLOAD_LOG):
	bash scripts/regress.sh $(SETTING)

own-burst: $(WORKLOAD_LOG)
	python3 scripts/burst_cycles.py $(WORKLOAD_LOG)

# each own check seen to fail on a bad input and to pass on the good one
test-checks: test-scan test-reset test-clocks test-area test-burst test-keep

test-scan: $(FINAL_NETLIST)
	python3 tests/flow/scan_shift_bad_input.py --netlist $(FINAL_NETLIST) --scratch $(CHECKS)/bad_input/scan

test-reset:
	python3 tests/flow/reset_xcheck_bad_input.py --netlist $(SYNTH_NETLIST) --scratch $(CHECKS)/bad_input/reset

test-clocks:
	$(OWN_OPENROAD) -python -exit tests/flow/check_clocks_bad_input.py --database $(CTS_DB) --scratch $(CHECKS)/bad_input/clocks

test-area:
	$(OWN_OPENROAD) -python -exit tests/flow/check_area_bad_input.py --database $(FINAL_DB) --scratch $(CHECKS)/bad_input/area

test-burst: $(WORKLOAD_LOG)
	python3 tests/flow/burst_cycles_bad_input.py --log $(WORKLOAD_LOG) --scratch $(CHECKS)/bad_input/burst

test-keep:
	rm -rf $(CHECKS)/bad_input/keep
	python3 tests/flow/keep_registers_bad_input.py --scratch $(CHECKS)/bad_input/keep

# hold endpoints by slack in both modes at the fast corner, on sign-off's
# own extraction of the final layout (a report for the run record)
SIGNOFF_OUT ?= build/signoff/burst_equalizer
HOLD_BINS ?= 0.02 0.05
HOLD_MODE_DIR ?= constraints
hold-endpoints:
	mkdir -p $(CHECKS)
	for mode in func shift; do \
		HOLD_DB=$(FINAL_DB) HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef HOLD_MODE=$$mode HOLD_SDC=$(HOLD_MODE_DIR)/$$mode.sdc HOLD_BINS="$(HOLD_BINS)" \
			$(OWN_OPENROAD) -exit scripts/hold_endpoints.tcl > $(CHECKS)/hold_endpoints_$$mode.log 2>&1 || { tail -5 $(CHECKS)/hold_endpoints_$$mode.log; exit 1; }; \
		sed -n '/^hold endpoints/,$$p' $(CHECKS)/hold_endpoints_$$mode.log; \
	done

# ECO revision: its constraints held to its targets (in CI too), and its
# layout held to the base's, with the base's own checks run on it
ECO_OUT ?= build/eco
ECO_CHECK_DB ?= $(OUT)/3_3_resized.odb
ECO_CHECKS = build/checks-eco

eco-ci:
	signoff run signoff/burst_equalizer_eco.toml --early $(ECO_CHECK_DB)
	$(MAKE) eco-constraints test-eco-constraints

eco-constraints:
	mkdir -p $(ECO_CHECKS)
	for mode in func shift; do \
		CHECK_DB=$(ECO_CHECK_DB) CHECK_SDC=constraints/eco/$$mode.sdc CHECK_SCRATCH=$(ECO_CHECKS)/constraints \
			$(OWN_OPENROAD) -exit scripts/check_eco_constraints.tcl || exit 1; \
	done

test-eco-constraints:
	THREADS=$(OWN_THREADS) python3 tests/flow/eco_constraints_bad_input.py --database $(ECO_CHECK_DB) --scratch $(ECO_CHECKS)/bad_input/constraints

eco-layout:
	python3 scripts/check_eco_layout.py --base $(ECO_OUT)/0_base.def --eco $(ECO_OUT)/6_final.def --max-changed-share 4

test-eco-layout:
	python3 tests/flow/eco_layout_bad_input.py --base $(ECO_OUT)/0_base.def --scratch $(ECO_CHECKS)/bad_input/layout

# the base's own checks on the ECO layout, with its hold-buffer share
eco-own:
	$(MAKE) -k own-scan own-reset own-clocks own-area FINAL_DB=$(ECO_OUT)/6_final.odb CHECKS=$(ECO_CHECKS)

eco-hold-endpoints:
	$(MAKE) hold-endpoints FINAL_DB=$(ECO_OUT)/6_final.odb CHECKS=$(ECO_CHECKS) SIGNOFF_OUT=build/signoff/burst_equalizer_eco HOLD_BINS="0.02 0.05" HOLD_MODE_DIR=constraints/eco

# the ECO's plan on the base's sign-off extraction: nets over 1.0 ns of
# transition by cause at the slow corner, hold endpoints by slack at the
# fast corner (reports)
eco-plan:
	mkdir -p $(ECO_CHECKS)
	for mode in func shift; do \
		SLEW_DB=$(FINAL_DB) SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SLEW_SDC=constraints/eco/$$mode.sdc SLEW_LIMIT=1.0 \
			$(OWN_OPENROAD) -exit scripts/slew_nets.tcl > $(ECO_CHECKS)/plan_slew_$$mode.log 2>&1 || { tail -5 $(ECO_CHECKS)/plan_slew_$$mode.log; exit 1; }; \
		sed -n '/^nets over/,$$p' $(ECO_CHECKS)/plan_slew_$$mode.log; \
	done
	$(MAKE) hold-endpoints CHECKS=$(ECO_CHECKS)/plan HOLD_BINS="0.02 0.05 0.06"

eco-checks: eco-layout test-eco-layout eco-own eco-final-constraints

eco-final-constraints:
	$(MAKE) eco-constraints test-eco-constraints ECO_CHECK_DB=$(ECO_OUT)/6_final.odb

# cells of a database by the flow step that made them
CAUSE_DB ?= $(FINAL_DB)
causes:
	$(OWN_OPENROAD) -python -exit scripts/cells_by_cause.py $(CAUSE_DB)

# setup slack of every endpoint by unit, functional mode, slow corner
slack-units:
	SLACK_DB=$(SLACK_DB) $(OWN_OPENROAD) -exit scripts/slack_by_unit.tcl

# setup and hold by clock and mode at the slow corner, before routing
SLACK_DB ?= $(OUT)/3_4_placed.odb
slack:
	for mode in func shift; do \
		SLACK_DB=$(SLACK_DB) SLACK_MODE=$$mode SLACK_CORNER=slow $(OWN_OPENROAD) -exit scripts/report_slack.tcl || exit 1; \
	done
