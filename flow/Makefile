ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/config.mk

export RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export THREADS ?= 8
PYTHON_EXE ?= python3
export PYTHONUNBUFFERED = 1

OPENROAD = cd $(ROOT) && openroad -no_init -threads $(THREADS) -exit
PYTHON = cd $(ROOT) && openroad -no_init -threads $(THREADS) -python -exit
DIR := $(if $(filter /%,$(OUT)),$(OUT),$(ROOT)/$(OUT))
LOG = $(DIR)/logs

SYNTH = $(DIR)/1_synth.v
NETLIST = $(DIR)/2_1_netlist.odb
FLOORPLAN = $(DIR)/2_2_floorplan.odb
GRID = $(DIR)/2_3_grid.odb
GLOBAL = $(DIR)/3_1_global.odb
STITCHED = $(DIR)/3_2_stitched.odb
RESIZED = $(DIR)/3_3_resized.odb
PLACED = $(DIR)/3_4_placed.odb
CTS = $(DIR)/4_1_cts.odb
CLOCK_BRANCHES = $(DIR)/4_2_clock_branches.odb
CTS_REPAIRED = $(DIR)/4_3_cts_repaired.odb
GLOBAL_ROUTE = $(DIR)/5_1_global_route.odb
ROUTED = $(DIR)/5_2_route.odb
ROUTE_REPAIRED = $(DIR)/5_3_route_repaired.odb
ROUTE_ECO = $(DIR)/5_4_route_eco.odb
ROUTE_HOLD = $(DIR)/5_5_route_hold.odb
SIGNOFF_ECO = $(DIR)/5_6_signoff_eco.odb
FINAL = $(DIR)/6_final.odb
GDS = $(DIR)/6_final.gds
CONSTRAINTS = $(filter-out %/views.sdc,$(wildcard $(ROOT)/constraints/*.sdc))

.PHONY: all synth netlist floorplan grid global stitch resize place cts route final gds views ci checks image final-image

all: $(PLACED)
gds: $(GDS)
synth: $(SYNTH)
netlist: $(NETLIST)
floorplan: $(FLOORPLAN)
grid: $(GRID)
global: $(GLOBAL)
stitch: $(STITCHED)
resize: $(RESIZED)
place: $(PLACED)
cts: $(CTS_REPAIRED)
route: $(ROUTED)
final: $(FINAL)

$(DIR)/.dirs:
	mkdir -p $(DIR)/logs $(DIR)/reports
	touch $@

$(SYNTH): $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file))) $(ROOT)/flow/synth.tcl $(ROOT)/flow/abc.script $(ROOT)/flow/keep_registers.v $(ROOT)/flow/config.mk | $(DIR)/.dirs
	cd $(ROOT) && yosys -c flow/synth.tcl > $(LOG)/1_synth.log 2>&1 || { tail -20 $(LOG)/1_synth.log; exit 1; }

$(NETLIST): $(SYNTH) $(ROOT)/flow/netlist.py $(ROOT)/flow/config.mk
	$(PYTHON) flow/netlist.py > $(LOG)/2_1_netlist.log 2>&1 || { tail -20 $(LOG)/2_1_netlist.log; exit 1; }

$(FLOORPLAN): $(NETLIST) $(ROOT)/flow/floorplan.py $(ROOT)/flow/config.mk
	$(PYTHON) flow/floorplan.py > $(LOG)/2_2_floorplan.log 2>&1 || { tail -20 $(LOG)/2_2_floorplan.log; exit 1; }

$(GRID): $(FLOORPLAN) $(ROOT)/flow/grid.tcl
	$(OPENROAD) flow/grid.tcl > $(LOG)/2_3_grid.log 2>&1 || { tail -20 $(LOG)/2_3_grid.log; exit 1; }

$(GLOBAL): $(GRID) $(ROOT)/flow/global_place.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/global_place.tcl > $(LOG)/3_1_global.log 2>&1 || { tail -20 $(LOG)/3_1_global.log; exit 1; }

$(STITCHED): $(GLOBAL) $(ROOT)/flow/ties.py $(ROOT)/flow/stitch.py $(ROOT)/flow/config.mk
	$(PYTHON) flow/ties.py > $(LOG)/3_2_ties.log 2>&1 || { tail -20 $(LOG)/3_2_ties.log; exit 1; }
	$(PYTHON) flow/stitch.py > $(LOG)/3_2_stitched.log 2>&1 || { tail -20 $(LOG)/3_2_stitched.log; exit 1; }

$(RESIZED): $(STITCHED) $(ROOT)/flow/resize.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/resize.tcl > $(LOG)/3_3_resized.log 2>&1 || { tail -20 $(LOG)/3_3_resized.log; exit 1; }

$(PLACED): $(RESIZED) $(ROOT)/flow/repair.tcl $(ROOT)/flow/chains.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/repair.tcl > $(LOG)/3_4_placed.log 2>&1 || { tail -20 $(LOG)/3_4_placed.log; exit 1; }

$(CTS): $(PLACED) $(ROOT)/flow/cts.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/cts.tcl > $(LOG)/4_1_cts.log 2>&1 || { tail -20 $(LOG)/4_1_cts.log; exit 1; }

$(CLOCK_BRANCHES): $(CTS) $(ROOT)/flow/clock_branches.py
	$(PYTHON) flow/clock_branches.py > $(LOG)/4_2_clock_branches.log 2>&1 || { tail -20 $(LOG)/4_2_clock_branches.log; exit 1; }

$(CTS_REPAIRED): $(CLOCK_BRANCHES) $(ROOT)/flow/cts_repair.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/cts_repair.tcl > $(LOG)/4_3_cts_repaired.log 2>&1 || { tail -20 $(LOG)/4_3_cts_repaired.log; exit 1; }

$(GLOBAL_ROUTE): $(CTS_REPAIRED) $(ROOT)/flow/global_route.tcl $(ROOT)/flow/global_route_repair.tcl $(ROOT)/flow/chains.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/global_route.tcl > $(LOG)/5_1_global_route.log 2>&1 || { tail -20 $(LOG)/5_1_global_route.log; exit 1; }
	$(OPENROAD) flow/global_route_repair.tcl > $(LOG)/5_1_global_route_repair.log 2>&1 || { tail -20 $(LOG)/5_1_global_route_repair.log; exit 1; }

$(ROUTED): $(GLOBAL_ROUTE) $(ROOT)/flow/detail_route.tcl $(ROOT)/flow/antenna.tcl
	$(OPENROAD) flow/detail_route.tcl > $(LOG)/5_2_route.log 2>&1 || { tail -20 $(LOG)/5_2_route.log; exit 1; }

# A repair round on the extracted wires: extraction of the input in a
# session of its own, scaled to both corners, the repair with the changed
# nets routed again (flow/route_repair.tcl, or the script given third), and a
# report on the output's own extraction.
define repair_round
	cd $(ROOT) && EXTRACT_DB=$(DIR)/$(1).odb EXTRACT_SPEF=$(DIR)/$(1).spef openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(LOG)/$(2)_extract_input.log 2>&1 || { tail -20 $(LOG)/$(2)_extract_input.log; exit 1; }
	cd $(ROOT) && python3 flow/scale_spef.py $(DIR)/$(1).spef 1.12 $(DIR)/$(1)_max.spef
	cd $(ROOT) && python3 flow/scale_spef.py $(DIR)/$(1).spef 0.88 $(DIR)/$(1)_min.spef
	cd $(ROOT) && REPAIR_IN=$(1) REPAIR_OUT=$(2) openroad -no_init -threads $(THREADS) -exit flow/$(or $(3),route_repair).tcl \
		> $(LOG)/$(2).log 2>&1 || { tail -20 $(LOG)/$(2).log; exit 1; }
	cd $(ROOT) && EXTRACT_DB=$(DIR)/$(2).odb EXTRACT_SPEF=$(DIR)/$(2).spef openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(LOG)/$(2)_extract.log 2>&1 || { tail -20 $(LOG)/$(2)_extract.log; exit 1; }
	cd $(ROOT) && python3 flow/scale_spef.py $(DIR)/$(2).spef 1.12 $(DIR)/$(2)_max.spef
	cd $(ROOT) && python3 flow/scale_spef.py $(DIR)/$(2).spef 0.88 $(DIR)/$(2)_min.spef
	cd $(ROOT) && REPAIR_OUT=$(2) openroad -no_init -threads $(THREADS) -exit flow/route_report.tcl \
		> $(LOG)/$(2)_report.log 2>&1 || { tail -20 $(LOG)/$(2)_report.log; exit 1; }
endef

REPAIR_SCRIPTS = $(ROOT)/flow/scale_spef.py $(ROOT)/flow/extract.tcl $(ROOT)/flow/route_repair.tcl $(ROOT)/flow/route_report.tcl \
	$(ROOT)/flow/antenna.tcl $(ROOT)/flow/sram_drivers.tcl $(CONSTRAINTS)

# the first round finds most misses; the second mends what the first
# round's rerouting moved
$(ROUTE_REPAIRED): $(ROUTED) $(REPAIR_SCRIPTS)
	$(call repair_round,5_2_route,5_3_route_repaired)

$(ROUTE_ECO): $(ROUTE_REPAIRED) $(REPAIR_SCRIPTS)
	$(call repair_round,5_3_route_repaired,5_4_route_eco)

# a safety net on the rounds' final extraction, which changes nothing
# unless sign-off would fail
# hold once more on the final wires, with only hold buffers added
$(ROUTE_HOLD): $(ROUTE_ECO) $(REPAIR_SCRIPTS) $(ROOT)/flow/route_hold.tcl
	$(call repair_round,5_4_route_eco,5_5_route_hold,route_hold)

$(SIGNOFF_ECO): $(ROUTE_HOLD) $(REPAIR_SCRIPTS) $(ROOT)/flow/route_eco.tcl
	$(call repair_round,5_5_route_hold,5_6_signoff_eco,route_eco)

$(FINAL): $(SIGNOFF_ECO) $(ROOT)/flow/finish.tcl
	$(OPENROAD) flow/finish.tcl > $(LOG)/6_final.log 2>&1 || { tail -20 $(LOG)/6_final.log; exit 1; }

$(GDS): $(FINAL) $(ROOT)/flow/stream.py
	cd $(ROOT) && $(PYTHON_EXE) flow/stream.py > $(LOG)/6_stream.log 2>&1 || { tail -20 $(LOG)/6_stream.log; exit 1; }

# hand-off views of a final layout: GDS, abstract with the antenna areas
# behind each signal pin, netlists, parasitics and a timing model for each
# corner, the constraints of each mode and the pin order. Arguments:
# database, GDS, views folder, log folder, mode files.
export TYP_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_SCRIPTS = $(ROOT)/flow/views_model.tcl $(ROOT)/flow/views_design.tcl $(ROOT)/flow/views_sdc.tcl $(ROOT)/flow/extract.tcl \
	$(ROOT)/flow/scale_spef.py $(ROOT)/scripts/pin_order.py $(ROOT)/scripts/pin_antenna.py $(ROOT)/scripts/lef_antenna.py $(CONSTRAINTS) $(ROOT)/constraints/views.sdc

define views
	mkdir -p $(3) $(4)
	cp $(2) $(3)/$(DESIGN).gds
	cd $(ROOT) && EXTRACT_DB=$(1) EXTRACT_SPEF=$(3)/$(DESIGN)_typ.spef openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(4)/views_extract.log 2>&1 || { tail -20 $(4)/views_extract.log; exit 1; }
	cd $(ROOT) && python3 flow/scale_spef.py $(3)/$(DESIGN)_typ.spef 1.12 $(3)/$(DESIGN)_slow.spef
	cd $(ROOT) && python3 flow/scale_spef.py $(3)/$(DESIGN)_typ.spef 0.88 $(3)/$(DESIGN)_fast.spef
	cd $(ROOT) && VIEW_DB=$(1) VIEW_DIR=$(3) openroad -no_init -threads $(THREADS) -exit flow/views_design.tcl \
		> $(4)/views_design.log 2>&1 || { tail -20 $(4)/views_design.log; exit 1; }
	cd $(ROOT) && openroad -no_init -threads $(THREADS) -python -exit scripts/pin_order.py $(1) $(3)/$(DESIGN)_pins.txt \
		> $(4)/views_pins.log 2>&1 || { tail -20 $(4)/views_pins.log; exit 1; }
	cd $(ROOT) && openroad -no_init -threads $(THREADS) -python -exit scripts/pin_antenna.py $(1) $(3)/$(DESIGN)_antenna.txt \
		> $(4)/views_antenna.log 2>&1 || { tail -20 $(4)/views_antenna.log; exit 1; }
	mv $(3)/$(DESIGN).lef $(4)/views_abstract_no_antenna.lef
	cd $(ROOT) && python3 scripts/lef_antenna.py --lef $(4)/views_abstract_no_antenna.lef --table $(3)/$(DESIGN)_antenna.txt \
		--output $(3)/$(DESIGN).lef >> $(4)/views_antenna.log 2>&1 || { tail -20 $(4)/views_antenna.log; exit 1; }
	for mode in func shift; do \
		cd $(ROOT) && VIEW_SDC=$(5)/$$mode.sdc VIEW_MODE=$$mode VIEW_DB=$(1) VIEW_DIR=$(3) openroad -no_init -threads $(THREADS) -exit flow/views_sdc.tcl \
			> $(4)/views_sdc_$$mode.log 2>&1 || { tail -20 $(4)/views_sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
		cd $(ROOT) && VIEW_DB=$(1) VIEW_CORNER=$$corner VIEW_SPEF=$(3)/$(DESIGN)_$$corner.spef VIEW_LIB=$(3)/$(DESIGN)_$$corner.lib \
			openroad -no_init -threads $(THREADS) -exit flow/views_model.tcl > $(4)/views_model_$$corner.log 2>&1 || { tail -20 $(4)/views_model_$$corner.log; exit 1; }; \
	done
	touch $(3)/$(DESIGN).done
endef

VIEWS = $(DIR)/views
views: $(VIEWS)/$(DESIGN).done

# pin order of a final layout, which sign-off's rebuilt check holds to the
# committed one (doc/pin_order_base.txt, doc/pin_order_eco.txt)
.PHONY: pin-order
pin-order: $(DIR)/pin_order.txt

$(DIR)/pin_order.txt: $(FINAL) $(ROOT)/scripts/pin_order.py
	cd $(ROOT) && openroad -no_init -threads $(THREADS) -python -exit scripts/pin_order.py $(FINAL) $@ \
		> $(LOG)/pin_order.log 2>&1 || { tail -20 $(LOG)/pin_order.log; exit 1; }

$(VIEWS)/$(DESIGN).done: $(GDS) $(VIEW_SCRIPTS)
	$(call views,$(FINAL),$(GDS),$(VIEWS),$(LOG),$(ROOT)/constraints)

# ECO revision: a scripted change on a copy of the base's routed database
# and its scaled extraction, in a build folder of its own
ECO_OUT ?= build/eco
ECO := $(if $(filter /%,$(ECO_OUT)),$(ECO_OUT),$(ROOT)/$(ECO_OUT))
ECO_BASE = $(ECO)/0_base.odb
ECO_FINAL = $(ECO)/6_final.odb
ECO_GDS = $(ECO)/6_final.gds
ECO_SCRIPTS = $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/eco_scratch.tcl $(ROOT)/scripts/def_splice.py $(ROOT)/flow/eco_report.tcl $(ROOT)/flow/sram_drivers.tcl \
	$(ROOT)/flow/extract.tcl $(ROOT)/flow/scale_spef.py $(wildcard $(ROOT)/constraints/eco/*.sdc) $(CONSTRAINTS)

.PHONY: base-routed eco eco-views
base-routed: $(FINAL)
eco: $(ECO_GDS)

$(ECO_BASE): $(FINAL)
	mkdir -p $(ECO)/logs $(ECO)/reports
	cp $(DIR)/5_6_signoff_eco_max.spef $(ECO)/0_base_max.spef
	cp $(DIR)/5_6_signoff_eco_min.spef $(ECO)/0_base_min.spef
	cp $(DIR)/6_final.def $(ECO)/0_base.def
	cp $(FINAL) $@

# the main stage, then hold once more on the extraction of its route
$(ECO)/5_eco.odb: $(ECO_BASE) $(ECO_SCRIPTS)
	cd $(ROOT) && ECO_OUT=$(ECO) openroad -no_init -threads $(THREADS) -exit flow/eco.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -20 $(ECO)/logs/eco.log; exit 1; }

$(ECO_FINAL): $(ECO)/5_eco.odb $(ROOT)/flow/eco_hold.tcl $(ECO_SCRIPTS)
	cd $(ROOT) && EXTRACT_DB=$(ECO)/5_eco.odb EXTRACT_SPEF=$(ECO)/5_eco.spef openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(ECO)/logs/eco_hold_extract_input.log 2>&1 || { tail -20 $(ECO)/logs/eco_hold_extract_input.log; exit 1; }
	cd $(ROOT) && python3 flow/scale_spef.py $(ECO)/5_eco.spef 1.12 $(ECO)/5_eco_max.spef
	cd $(ROOT) && python3 flow/scale_spef.py $(ECO)/5_eco.spef 0.88 $(ECO)/5_eco_min.spef
	cd $(ROOT) && ECO_OUT=$(ECO) openroad -no_init -threads $(THREADS) -exit flow/eco_hold.tcl > $(ECO)/logs/eco_hold.log 2>&1 || { tail -20 $(ECO)/logs/eco_hold.log; exit 1; }
	cd $(ROOT) && EXTRACT_DB=$@ EXTRACT_SPEF=$(ECO)/6_final.spef openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(ECO)/logs/eco_extract.log 2>&1 || { tail -20 $(ECO)/logs/eco_extract.log; exit 1; }
	cd $(ROOT) && python3 flow/scale_spef.py $(ECO)/6_final.spef 1.12 $(ECO)/6_final_max.spef
	cd $(ROOT) && python3 flow/scale_spef.py $(ECO)/6_final.spef 0.88 $(ECO)/6_final_min.spef
	cd $(ROOT) && ECO_OUT=$(ECO) openroad -no_init -threads $(THREADS) -exit flow/eco_report.tcl \
		> $(ECO)/logs/eco_report.log 2>&1 || { tail -20 $(ECO)/logs/eco_report.log; exit 1; }

$(ECO_GDS): $(ECO_FINAL) $(ROOT)/flow/stream.py
	cd $(ROOT) && OUT=$(ECO) $(PYTHON_EXE) flow/stream.py > $(ECO)/logs/6_stream.log 2>&1 || { tail -20 $(ECO)/logs/6_stream.log; exit 1; }

# diagnosis of the ECO route: the stage in the form of release 1.0, in which
# the router may move any regular net, with a DRC report for each pass and a
# DEF after each detailed route, and each DEF held to the base's clock wires
ECO_DIAGNOSIS ?= build/eco-diagnosis
ECO_DIAG := $(if $(filter /%,$(ECO_DIAGNOSIS)),$(ECO_DIAGNOSIS),$(ROOT)/$(ECO_DIAGNOSIS))
.PHONY: eco-diagnosis
eco-diagnosis: $(ECO_BASE) $(ECO_SCRIPTS)
	rm -rf $(ECO_DIAG) && mkdir -p $(ECO_DIAG)/logs $(ECO_DIAG)/reports $(ECO_DIAG)/diag
	cd $(ECO) && cp 0_base.odb 0_base.def 0_base_max.spef 0_base_min.spef $(ECO_DIAG)/
	cd $(ROOT) && ECO_OUT=$(ECO_DIAG) ECO_ROUTE=inplace ECO_KEEPOUT=0 ECO_DIAGNOSE=1 openroad -no_init -threads $(THREADS) -exit flow/eco.tcl \
		> $(ECO_DIAG)/logs/eco.log 2>&1 || { tail -20 $(ECO_DIAG)/logs/eco.log; exit 1; }
	cd $(ROOT) && python3 scripts/eco_wire_moves.py --base $(ECO_DIAG)/0_base.def --log $(ECO_DIAG)/logs/eco.log \
		--reports $(ECO_DIAG)/reports --defs $(ECO_DIAG)/diag/eco_main.def $$(ls $(ECO_DIAG)/diag | grep "^eco_antenna_.*\.def$$" | sort -V | sed "s|^|$(ECO_DIAG)/diag/|") \
		> $(ECO_DIAG)/wire_moves.txt

eco-views: $(ECO)/views/$(DESIGN).done

# the ECO's pin order, once ECO is defined above
.PHONY: eco-pin-order
eco-pin-order: $(ECO)/pin_order.txt

$(ECO)/pin_order.txt: $(ECO_FINAL) $(ROOT)/scripts/pin_order.py
	cd $(ROOT) && openroad -no_init -threads $(THREADS) -python -exit scripts/pin_order.py $(ECO_FINAL) $@ \
		> $(ECO)/logs/pin_order.log 2>&1 || { tail -20 $(ECO)/logs/pin_order.log; exit 1; }

$(ECO)/views/$(DESIGN).done: $(ECO_GDS) $(VIEW_SCRIPTS)
	$(call views,$(ECO_FINAL),$(ECO_GDS),$(ECO)/views,$(ECO)/logs,$(ROOT)/constraints/eco)

# CI: through global placement, scan stitching and legalization
ci: $(RESIZED)
	$(MAKE) -f $(ROOT)/flow/Makefile checks CHECKED=$(RESIZED)

CHECKED ?= $(PLACED)
check = cd $(ROOT) && CHECK_DB=$(CHECKED) CHECK_SDC=constraints/$(1).sdc openroad -no_init -threads $(THREADS) -exit flow/checks.tcl \
	> $(LOG)/checks_$(1).log 2>&1 || { tail -20 $(LOG)/checks_$(1).log; exit 1; }

checks: $(CHECKED)
	$(call check,func)
	$(call check,shift)
	$(call check,flow)
	cd $(ROOT) && signoff run signoff/burst_equalizer.toml --early $(CHECKED)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN) --placed $(CHECKED)
	$(PYTHON) tests/flow/check_floorplan_bad_input.py --floorplan $(FLOORPLAN) --placed $(CHECKED) --scratch $(DIR)/bad_input

# pictures of the placed and the final design
IMAGE ?= $(DIR)/3_4_placed.png
image: $(PLACED)
	cd $(ROOT) && printf 'read_db $(PLACED)\nwrite_def $(DIR)/3_4_placed.def\n' > $(DIR)/write_def.tcl
	cd $(ROOT) && openroad -no_init -exit $(DIR)/write_def.tcl > $(LOG)/image.log 2>&1
	cd $(ROOT) && klayout -zz -r flow/layout_image.py -rd definition=$(DIR)/3_4_placed.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd layers=$(KIT_DIR)/sg13g2.lyp -rd image=$(IMAGE) -rd width=1200 >> $(LOG)/image.log 2>&1

FINAL_IMAGE ?= $(DIR)/6_final.png
final-image: $(FINAL)
	cd $(ROOT) && klayout -zz -r flow/layout_image.py -rd definition=$(DIR)/6_final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd layers=$(KIT_DIR)/sg13g2.lyp -rd image=$(FINAL_IMAGE) -rd width=1200 > $(LOG)/final_image.log 2>&1

# placement by unit, with the SRAMs, the transmit stages and the pins
FLOORPLAN_DB ?= $(FINAL)
FLOORPLAN_IMAGE ?= $(DIR)/floorplan.png
.PHONY: floorplan-image
floorplan-image: $(FLOORPLAN_DB)
	$(PYTHON) scripts/floorplan_image.py --db $(FLOORPLAN_DB) --image $(FLOORPLAN_IMAGE)
