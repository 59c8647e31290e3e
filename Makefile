# project entry points; flow stages live in flow/Makefile
SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF = signoff run signoff/burst_equalizer.toml
FLOW = $(MAKE) -f flow/Makefile

.PHONY: test model units bench bench-mutants flow-ci place signoff regress count

# the test command of the README and of CI
test:
	$(MAKE) -j3 model units bench-mutants
	$(FLOW) ci

model:
	python3 -m pytest -q tests/model tests/unit/ring/test_ring_model.py tests/unit/ctrl/test_models.py

units:
	bash tests/unit/ctrl/run.sh
	bash tests/unit/ring/run.sh 2
	python3 tests/unit/estimator/run_test.py --seeds 2
	python3 tests/unit/prefilter/run.py
	python3 tests/unit/trellis/run_test.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j 4

bench-mutants:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/mutants -j 6

regress:
	bash scripts/regress.sh

count:
	mkdir -p build/count/$(UNITS)
	OUT=build/count/$(UNITS) UNITS=$(UNITS) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
		yosys -c scripts/count_cells.tcl > build/count/$(UNITS)/log.txt

place:
	$(FLOW) all checks image

signoff:
	$(FLOW) all checks image
	$(SIGNOFF) --out build/signoff/burst_equalizer
