# Scan shift simulation of the stitched layout, included by the top Makefile after flow.mk
# The layout's DEF is written out as a netlist, the placed one unless SCAN_DEF names another (the routed
# 6_final.def, say). The PDK ships RVT models only, so they are copied under the netlist's LVT and SLVT names.
# The flops get 20 ps from clock to output in that copy, so that the outcome never rests on the order of events
# behind a clock tree of zero delay.

SCAN_RESULTS ?= $(FLOW_WORK)/results/asap7/mslsu/base
SCAN_DEF ?= $(SCAN_RESULTS)/3_place.def
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_DIR ?= build/sim/scan

.PHONY: scan-shift
scan-shift: $(FLOW_WORK)/place.done
	@mkdir -p $(SCAN_DIR)
	SCAN_LAYOUT_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/mslsu.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -exit flow/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	python3 scripts/scan_cells.py --models $(wildcard models/*.v) --clock-to-q 0.02 -o $(SCAN_DIR)/cells.v
	python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/mslsu.v --rtl $(RTL) \
	  -o $(SCAN_DIR)/scan_chains.svh
	@if $(SIM) -nospecify +incdir+$(SCAN_DIR) $(SCAN_DIR)/cells.v $(wildcard models/*.v) $(SCAN_DIR)/mslsu.v \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 > $(SCAN_DIR)/shift.log 2>&1 \
	    && tail -1 $(SCAN_DIR)/shift.log | grep -qx 'SCAN PASS'; \
	then sed -n '/^chain  clock/,$$p' $(SCAN_DIR)/shift.log; \
	else grep -m 12 '^ERROR' $(SCAN_DIR)/shift.log; tail -20 $(SCAN_DIR)/shift.log; echo "scan-shift: FAIL"; exit 1; fi
