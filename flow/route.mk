# mslsu clock tree, routing and final settings, included by config.mk after the placement settings

# ==============================================================================
# Clock tree
# ==============================================================================

# A tree of BUFx12 in LVT, the flavour of the flops. Each leaf drives up to 30 registers within 40 um.
# CTS_TOOL_ARGS adds the router's own options, from the make include of the tools.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS)

# SRAM clock pins come off the clock before the tree and hang on its register leaves after it. After setup
# repair, each macro's clock is moved up the tree while that mends hold at its inputs and the paths into it keep
# SRAM_SETUP_RESERVE (ps) of setup slack at the slow corner (sram_clock.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export SRAM_SETUP_RESERVE = 60

# Timing repair
# Setup and hold are repaired after the tree and at global route, at the slow and the fast corner. The hold
# margin covers the difference between the estimated wires and the extracted ones, which took 5.8 ps of the
# 10 ps margin in run release-3 (+4.2 ps at sign-off's fast corner), and leaves the 4 to 6 ps that flat timing
# in a parent can take from a block.
export HOLD_SLACK_MARGIN = 15
# Hold repair uses the library's delay cells (hold_repair.tcl), also at global route. Its last pass keeps 30 ps
# of setup slack, the release's floor at the slow corner. Without it the delay cells took the worst setup slack
# to +21.4 ps, on a scan input whose hold fix is slower at the slow corner than that of BUFx2 cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)hold_repair.tcl
export HOLD_REPAIR_SETUP_MARGIN = 30

# ==============================================================================
# Routing
# ==============================================================================

# Signals stay on M2 to M7 (config.mk), under the M8 and M9 straps. Global routing stops with an error only
# where gcell edges are left with no free track. Edges over the capacity less the layer adjustments but with free
# tracks are reported and routing goes on: release 1.1 left 3,350 such tracks on 2,453 edges, 3,020 of them on
# M6, and detailed routing cleared them.

# ==============================================================================
# GDS and final report
# ==============================================================================

# The SRAMs have LEF views only, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 have no resistance in the platform's values, which stops the drop analysis of the final report.
# The same step runs the setup ECO on the routed database (eco_setup.tcl), to the release floor of 30 ps at the
# slow corner, and takes back any swap that leaves a hold path under 10 ps at the fast corner.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final.tcl
export ECO_SETUP_TARGET = 30
export ECO_HOLD_FLOOR = 10

# Routed timing, each corner with its own reading of the SPEF
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)report_final.tcl
