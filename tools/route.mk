# Clock tree, routing and GDS commands, included by the top Makefile after flow.mk

# Each stage runs the open flow's Makefile in FLOW_WORK from the stage before it, when the content of that
# stage's result or of its own scripts has changed, or when the stage before it has run again: that stage
# empties the later results, and a result that came out the same would leave its key as it was. The keys live in
# the work folder, since they follow its results.
LAYOUT_CONFIG ?= $(abspath flow/config.mk)
ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/mslsu/base
ROUTE_KEYS = $(FLOW_WORK)/keys
# The flow's Makefile would otherwise take the copied netlist for a missing synthesis and start again from it.
ROUTE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	$(foreach file,1_2_yosys.v 1_2_yosys.sdc,-o $(abspath $(ROUTE_RESULTS))/$(file))

# The tree builder trades skew for data slack unless -max_skew bounds it. 40 ps keeps the port registers of
# either clock within the 5% of their mean arrival that sign-off allows.
CTS_TOOL_ARGS = -max_skew 40

.PHONY: cts route final
cts: $(FLOW_WORK)/cts.done
route: $(FLOW_WORK)/route.done
final: $(FLOW_WORK)/final.done

$(ROUTE_KEYS)/cts.key: $(FLOW_WORK)/place.done FORCE
	@$(KEY) $@ $(ROUTE_RESULTS)/3_place.odb flow/route.mk flow/cts.tcl flow/cts_finish.tcl flow/scan_order.tcl flow/report_tree.tcl flow/post_cts.tcl flow/hold_repair.tcl flow/sram_clock.tcl \
	  constraints/func.sdc

$(FLOW_WORK)/cts.done: $(ROUTE_KEYS)/cts.key $(FLOW_WORK)/place.done
	rm -f $(ROUTE_RESULTS)/4_* $(ROUTE_RESULTS)/5_* $(ROUTE_RESULTS)/6_*
	$(ROUTE_LAYOUT) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" cts
	touch $@

# Global routing stops with an error only where gcell edges are left with no free track, so detailed routing
# never starts on such a global route (README.rst of this folder).
$(ROUTE_KEYS)/route.key: $(FLOW_WORK)/cts.done FORCE
	@$(KEY) $@ $(ROUTE_RESULTS)/4_cts.odb flow/route.mk flow/hold_repair.tcl

$(FLOW_WORK)/route.done: $(ROUTE_KEYS)/route.key $(FLOW_WORK)/cts.done
	rm -f $(ROUTE_RESULTS)/5_* $(ROUTE_RESULTS)/6_*
	$(ROUTE_LAYOUT) grt
	grep -E 'GRT-0096|Final congestion|Total overflow' $(FLOW_WORK)/logs/asap7/mslsu/base/5_1_grt.log | tail -3 || true
	$(ROUTE_LAYOUT) route
	touch $@

# The routed DEF, the GDS and the netlist that they came from are copied to build/final, where sign-off reads
# them, whichever work folder they came from.
$(ROUTE_KEYS)/final.key: $(FLOW_WORK)/route.done FORCE
	@$(KEY) $@ $(ROUTE_RESULTS)/5_route.odb flow/route.mk flow/final.tcl flow/eco_setup.tcl flow/report_final.tcl

$(FLOW_WORK)/final.done: $(ROUTE_KEYS)/final.key $(FLOW_WORK)/route.done
	rm -f $(ROUTE_RESULTS)/6_*
	$(ROUTE_LAYOUT) final
	mkdir -p build/final
	cp $(ROUTE_RESULTS)/1_2_yosys.v build/final/mslsu_synth.v
	cp $(ROUTE_RESULTS)/6_final.def build/final/mslsu.def
	cp $(ROUTE_RESULTS)/6_final.gds build/final/mslsu.gds
	touch $@

# Hand-off views of the routed block
# A timing view a corner, each in a session of its own, then the abstract, netlist, parasitics, GDS,
# constraints and memory map beside them.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = SS TT FF

# The timing models against the block's own timing at each corner, from the same database, parasitics and
# view constraints, one session a corner. The figures and the comparison stay in the views folder.
define check_abstract
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ROUTED_ODB=$(ROUTE_RESULTS)/6_final.odb ROUTED_SPEF=$(ROUTE_RESULTS)/6_final.spef \
	  ABSTRACT_CSV=$(HANDOFF_DIR)/views/$$corner.csv \
	  laypnr -threads $(THREADS) -exit flow/abstract_timing.tcl > $(HANDOFF_DIR)/views/$$corner.timing.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/views/$$corner.timing.log; exit 1; }; \
	done
	python3 scripts/check_abstract.py --corners $(HANDOFF_CORNERS) -- $(HANDOFF_DIR) $(HANDOFF_DIR)/views \
	  > $(HANDOFF_DIR)/views/abstract.txt; status=$$?; cat $(HANDOFF_DIR)/views/abstract.txt; exit $$status
endef

.PHONY: handoff check-abstract
handoff: $(HANDOFF_DIR)/handoff.done

check-abstract: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mslsu_$(corner).lib $(HANDOFF_DIR)/views/$(corner).sdc)
	$(check_abstract)

$(HANDOFF_DIR)/handoff.done: $(FLOW_WORK)/final.done flow/handoff.tcl flow/memory_map.csv constraints/func.sdc \
	  constraints/scan_shift.sdc scripts/check_handoff.py flow/abstract_timing.tcl scripts/check_abstract.py \
	  flow/read_routed.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/views
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ROUTED_ODB=$(ROUTE_RESULTS)/6_final.odb ROUTED_SPEF=$(ROUTE_RESULTS)/6_final.spef \
	  HANDOFF_SDC=constraints/func.sdc \
	  laypnr -threads $(THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/views/$$corner.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/views/$$corner.log; exit 1; }; \
	done
	cp $(ROUTE_RESULTS)/6_final.v $(HANDOFF_DIR)/mslsu.v
	cp $(ROUTE_RESULTS)/6_final.spef $(HANDOFF_DIR)/mslsu.spef
	cp $(ROUTE_RESULTS)/6_final.gds $(HANDOFF_DIR)/mslsu.gds
	cp $(ROUTE_RESULTS)/4_scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt
	cp constraints/func.sdc constraints/scan_shift.sdc flow/memory_map.csv $(HANDOFF_DIR)/
	python3 scripts/check_handoff.py $(HANDOFF_DIR)
	$(check_abstract)
	touch $@
