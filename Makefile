# mslsu: tests, model checks, synthesis, layout and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

RTL = $(shell python3 scripts/design_files.py rtl)

include tools/sim.mk
include tools/flow.mk
include tools/scan.mk
include tools/route.mk

# Content keys
# A stage depends on its key, which is rewritten only when the content of the stage's inputs changes.
KEY = scripts/content_key.sh
.PHONY: FORCE

build/keys/platform.key: FORCE
	@$(KEY) $@ flow/platform.sh

$(PLATFORM_DIR).sha256: build/keys/platform.key
	flow/platform.sh $(PLATFORM_DIR)

build/keys/synth.key: $(PLATFORM_DIR).sha256 FORCE
	@$(KEY) $@ tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(PLATFORM_DIR).sha256

# Scripts that only stages after placement read
AFTER_PLACE_SCRIPTS = flow/scan_netlist.tcl flow/cts.tcl flow/cts_finish.tcl flow/scan_order.tcl \
	flow/report_tree.tcl flow/final.tcl flow/report_final.tcl flow/handoff.tcl flow/abstract_timing.tcl \
	flow/read_routed.tcl flow/hold_repair.tcl flow/post_cts.tcl flow/sram_clock.tcl flow/eco_setup.tcl

build/keys/place.key: $(SYNTH_NETLIST) FORCE
	@$(KEY) $@ $(SYNTH_NETLIST) flow/config.mk $(filter-out $(AFTER_PLACE_SCRIPTS),$(wildcard flow/*.tcl)) constraints/func.sdc constraints/scan_shift.sdc

# Quick checks, run by CI
.PHONY: test lint
test: lint unit bench reset-x

lint:
	verilator --lint-only -Wall --timing tests/lint.vlt $(RTL) $(wildcard models/*.v) --top-module mslsu

# Netlist checks
.PHONY: check-vt check-memory-map
check-vt: $(SYNTH_NETLIST)
	python3 scripts/vt_share.py $(SYNTH_NETLIST)

check-memory-map: $(SYNTH_NETLIST)
	python3 scripts/check_memory_map.py $(SYNTH_NETLIST)

# Cells by part of the design, for the specification's section on size
.PHONY: cell-budget
cell-budget: $(SYNTH_NETLIST)
	python3 scripts/cell_budget.py $(SYNTH_NETLIST) --lib-dir $(PLATFORM_DIR)/lib/NLDM

# Placed design against the floorplan and scan targets
PLACED = $(FLOW_WORK)/results/asap7/mslsu/base
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: check-floorplan early
check-floorplan: $(FLOW_WORK)/place.done
	python3 scripts/check_floorplan.py --def $(PLACED)/3_place.def --floorplan-def $(PLACED)/2_floorplan.def \
	  --chains $(PLACED)/scan_chains.txt --config flow/config.mk --lef $(PLATFORM_LEFS)

early: $(FLOW_WORK)/place.done
	signoff run signoff/mslsu.toml --early $(PLACED)/3_place.def --out build/signoff/early

# Layout picture of the routed block, drawn with the Python that has the layout viewer's module
PYTHON_EXE ?= python3
doc/layout.png: $(FLOW_WORK)/final.done flow/layout_picture.py scripts/check_floorplan.py
	$(PYTHON_EXE) flow/layout_picture.py --def $(PLACED)/6_final.def --floorplan $(PLACED)/floorplan.tcl \
	  --lef $(PLATFORM_LEFS) --width 480 $@

# Flow through global placement, as CI runs it
.PHONY: ci-flow
ci-flow: check-vt check-memory-map place check-floorplan equiv-place early

# The same netlist checks on the routed netlist
FINAL_NETLIST = $(FLOW_WORK)/results/asap7/mslsu/base/6_final.v
.PHONY: check-final
check-final: final
	python3 scripts/vt_share.py $(FINAL_NETLIST)
	python3 scripts/check_memory_map.py $(FINAL_NETLIST)

# Whole build and sign-off, outside CI
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final doc/layout.png check-vt check-memory-map check-final reset-x
	$(MAKE) scan-shift SCAN_DEF=$(FLOW_WORK)/results/asap7/mslsu/base/6_final.def \
	  SCAN_CHAINS=$(FLOW_WORK)/results/asap7/mslsu/base/4_scan_chains.txt SCAN_DIR=build/sim/scan_final
	signoff run signoff/mslsu.toml --out build/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) ir-report check-hold-repair

# Static IR drop of the last sign-off run: the worst drop and how it divides over the grid, the current into each
# M9 pin, and the map beside the layout picture
IR_DIR = build/signoff/full/ir
MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
# Each rail's drop from the M9 pins is held to half of the specification's 3%, the block's share of the rail
IR_MAX_PERCENT = 1.5
.PHONY: ir-report
ir-report:
	mkdir -p build/ir
	for net in VDD VSS; do \
	  python3 scripts/ir_breakdown.py --current $(IR_DIR)/$$net.current.csv --voltage $(IR_DIR)/$$net.voltage.csv \
	    --def build/final/mslsu.def $(MACRO_LEFS) --net $$net --supply 0.7 --out build/ir/$$net.txt \
	    --max-percent $(IR_MAX_PERCENT) --pending signoff/pending > /dev/null || exit 1; \
	  python3 scripts/ir_pin_currents.py --current $(IR_DIR)/$$net.current.csv --def build/final/mslsu.def \
	    --net $$net > build/ir/$$net.pins.txt || exit 1; \
	done
	$(PYTHON_EXE) scripts/ir_map.py doc/ir_map.png --ir $(IR_DIR) --def build/final/mslsu.def --lef $(PLATFORM_LEFS)
	grep -h "^  total\|^Breakdown" build/ir/VDD.txt build/ir/VSS.txt

# Hold-repair cells of the routed netlist by the paths they delay, against the target of release 1.1
HOLD_REPAIR_MAX = 5000
.PHONY: check-hold-repair
check-hold-repair: final
	python3 scripts/hold_repair_count.py $(FINAL_NETLIST) --max $(HOLD_REPAIR_MAX) --pending signoff/pending

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Sign-off front checks on the sources
.PHONY: signoff-bench
signoff-bench:
	signoff run signoff/mslsu.toml --only lock,design,bench --out build/signoff/bench
