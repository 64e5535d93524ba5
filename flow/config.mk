# mslsu layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME = mslsu
export DESIGN_NICKNAME = mslsu
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow only copies it.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mslsu.sv
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mslsu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Cells
# The platform's list is replaced, so that no flip-flop without a scan twin of the same output and no RVT cell
# is placed. The RVT library is read only for the port driver of the constraints.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* *_ASAP7_75t_R

# Macros
MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
# Timing repair sees the slow corner for setup and the fast one for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)

# Floorplan
# The outline of the RTL freeze: a 3:2 core sized from the frozen netlist at 53% utilization, with a margin of
# eight rows (specification, section "RTL freeze").
export DIE_AREA = 0 0 182.682 271.890
export CORE_AREA = 2.16 2.16 180.522 269.73
export MACRO_PLACE_HALO = 10 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# Port budgets follow the built tree, so the constraints are read again after it and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export MSLSU_SDC = $(SDC_FILE)

# ==============================================================================
# Floorplan and placement
# ==============================================================================

# Regions
# floorplan.tcl sizes the regions inside the outline and reports its utilization.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# No timing repair before placement
# The floorplan step only removes the synthesis buffers, as timing-driven placement would. Its stock setup repair
# runs before any cell is placed, by wire-load model and without the list of cells above. On this netlist it
# swapped 14,079 cells to another flavour, which left 266 of 13,950 SLVT cells, and put in 12,012 INVxp33 that
# later drove long wires.
export REMOVE_ABC_BUFFERS = 1

# Scan flops, macros and taps
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
# The row grid leaves the SRAM pins off the M4 tracks; each macro moves by at most half a pitch to reach them.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)macro_tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_check.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Global placement
# Timing-driven, at the platform's target density.
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl

# Detailed placement and reports
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)report_placement.tcl

# Clock tree, routing and GDS
include $(FLOW_DIR)route.mk
