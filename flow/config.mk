# Vanth-STB flow settings

ifeq ($(VANTH_ROOT),)
VANTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
VANTH_FLOW = $(VANTH_ROOT)/flow

# Design
export DESIGN_NAME = vanth_stb
export DESIGN_NICKNAME = vanth_stb
export PLATFORM = asap7
export NUM_CORES = 8

# Netlist and constraints from synthesis
VANTH_NETLIST ?= $(VANTH_ROOT)/build/synth/vanth_stb.v
VANTH_SDC ?= $(VANTH_ROOT)/constraints/vanth_stb_flow.sdc
export SYNTH_NETLIST_FILES = $(VANTH_NETLIST)
export SDC_FILE = $(VANTH_SDC)

# Libraries: LVT first, which gives flops, ties and clock buffers, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
# Repair at the typical corner too, because sign-off checks hold there as well
export CORNERS = slow fast typ
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
# Outline frozen at RTL freeze: 46% of the scan-inserted netlist's cells and macros, 1.3 times as tall
# as wide
export DIE_AREA = 0 0 132.732 172.530
export CORE_AREA = 2.160 2.160 130.572 170.370
export PRE_FLOORPLAN_TCL = $(VANTH_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(VANTH_FLOW)/floorplan.tcl
# Release 1.1's outline, rows, macros and pins, which this layout keeps so that it drops in for 1.1
export VANTH_START_DEF = $(VANTH_FLOW)/vanth_stb_start.def
export POST_FLOORPLAN_TCL = $(VANTH_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(VANTH_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets get their own ranges by class before routing (clock_nets.tcl), inside this one
export MIN_CLK_ROUTING_LAYER = M2

# Placement, with the spare cells fixed on their grid first
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(VANTH_FLOW)/spare_cells.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(VANTH_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(VANTH_FLOW)/padding.tcl
export SKIP_REPORT_METRICS = 1

# Wire estimates, with clock wires as M5
export LAYER_PARASITICS_FILE = $(VANTH_FLOW)/wire_rc.tcl

# Clock tree. Its hooks pad the cells before each legalization, take the macro clock pins onto the
# register tree, and repair timing once the constraints are read again against the built tree.
export PRE_CTS_TCL = $(VANTH_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(VANTH_FLOW)/cts_finish.tcl
export VANTH_FLOW_SDC = $(VANTH_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
# Aim the register clock pins at 33 ps, the library's own pace, because the constraints' clock transition
# limit alone let the builder aim at 46 ps there. The root buffer is left to the builder, since a fixed
# BUFx16f root gave trees that left the drain and store capture gates later than their launch gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 33
# Aim hold repair 10 ps over the sign-off's hold check. On release 4.0's layout the sign-off found 3.2 ps
# less than the flow's aim (+8.8 ps at SS against 12 ps, run 34), and 10 ps left +6.8 ps (run 35).
export HOLD_SLACK_MARGIN = 10
export NET_LAYERS_TCL = $(VANTH_ROOT)/tools/net_layers.tcl
export CLOCK_TREE_REPAIR_TCL = $(VANTH_ROOT)/tools/clock_tree_repair.tcl

# Routing, with the padding again ahead of the repairs' legalization and fill placed before
# detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(VANTH_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(VANTH_FLOW)/route_finish.tcl
export PRE_DETAIL_ROUTE_TCL = $(VANTH_FLOW)/detail_route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(VANTH_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(VANTH_FLOW)/final_report.tcl
