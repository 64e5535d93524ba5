# Synthesis, equivalence and layout commands, included by the top Makefile

PLATFORM_DIR ?= build/platform/asap7
SYNTH_DIR ?= build/synth
THREADS ?= 4

# Sources in the order of design.json, package first
RTL_FILES ?= $(shell python3 scripts/design_files.py rtl)

# Synthesis
# LVT alone missed the core clock by the estimate of the first synthesis, so SLVT twins are allowed where paths
# need them. SYNTH_VT=LVT builds without them.
SYNTH_VT ?= LVT SLVT
SYNTH_NETLIST = $(SYNTH_DIR)/mslsu.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): build/keys/synth.key
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(THREADS) \
	/usr/bin/time -v -o $(SYNTH_DIR)/time.txt \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
	{ tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Equivalence of the synthesized netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs one level below. Both clocks are listed and the crossing guard is off, since the link is asynchronous.
# Both resets are held for four cycles, which covers the two-flop release of the reset synchronizers, and
# registers without a reset may start as the reset leaves them.
comma := ,
EQ_DIR = $(shell realpath -m $(SYNTH_DIR))/eqcheck
EQ_LIB_DIR = $(shell realpath -m $(PLATFORM_DIR))/lib/NLDM
EQ_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mslsu $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt \
		$(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/mslsu.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mslsu.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mslsu'"; \
	  echo "verilog_design2_top: 'mslsu'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_fabric_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

# Layout
# The open flow's Makefile drives the stages, with the router's own executable in place of openroad.
FLOW_WORK ?= build/flow
LAYOUT = $(MAKE) -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS)

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_WORK)
	$(LAYOUT) floorplan

# The flow's own Makefile judges by dates, so each placement starts from an empty work folder and runs only when
# the content key of its inputs has changed.
place: $(FLOW_WORK)/place.done

$(FLOW_WORK)/place.done: build/keys/place.key
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
	mkdir -p $(FLOW_WORK)
	$(LAYOUT) place
	touch $@

# Equivalence of the placed netlist with the RTL
# The placed netlist has the scan chains stitched: scan_en is held low, and scan_out, which the RTL ties low,
# is taken off both sides. Taps carry no logic and are dropped from the copy.
EQ_PLACE_DIR = $(shell realpath -m $(FLOW_WORK))/eqcheck
EQ_PLACED = $(FLOW_WORK)/results/asap7/mslsu/base

.PHONY: equiv-place
equiv-place: $(FLOW_WORK)/place.done
	rm -rf $(EQ_PLACE_DIR) && mkdir -p $(EQ_PLACE_DIR)/in
	SCAN_LAYOUT_DEF=$(EQ_PLACED)/3_place.def SCAN_NETLIST=$(EQ_PLACE_DIR)/placed.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -exit flow/scan_netlist.tcl > $(EQ_PLACE_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_PLACE_DIR)/netlist.log; exit 1; }
	python3 scripts/netlist_without.py $(EQ_PLACE_DIR)/placed.v --ports scan_out --cells 'TAPCELL*' -o $(EQ_PLACE_DIR)/in/mslsu.v
	gatesyn ref --top mslsu $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(EQ_PLACE_DIR)/in/ref.v \
		--findings $(EQ_PLACE_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_PLACE_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mslsu.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mslsu'"; \
	  echo "verilog_design2_top: 'mslsu'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_fabric_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_PLACE_DIR)/job.yaml
	cd $(EQ_PLACE_DIR) && eqcheck --config job.yaml
