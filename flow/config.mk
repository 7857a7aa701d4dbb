# Vanth-STB flow settings

ifeq ($(VANTH_ROOT),)
VANTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
VANTH_FLOW = $(VANTH_ROOT)/flow

# Design
export DESIGN_NAME = vanth_stb
export DESIGN_NICKNAME = vanth_stb
export PLATFORM = asap7
export NUM_CORES = 6

# Netlist and constraints from synthesis
VANTH_NETLIST ?= $(VANTH_ROOT)/build/synth/vanth_stb.v
VANTH_SDC ?= $(VANTH_ROOT)/constraints/vanth_stb_func.sdc
export SYNTH_NETLIST_FILES = $(VANTH_NETLIST)
export SDC_FILE = $(VANTH_SDC)

# Libraries: LVT first, which gives flops, ties and clock buffers, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(VANTH_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(VANTH_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(VANTH_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(VANTH_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(VANTH_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(VANTH_FLOW)/padding.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree and routing legalize again, so the padding goes in first
export PRE_CTS_TCL = $(VANTH_FLOW)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VANTH_FLOW)/padding.tcl
