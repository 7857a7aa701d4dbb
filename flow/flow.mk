# Vanth-STB layout flow

VANTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(VANTH_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(VANTH_ROOT)/build/synth/vanth_stb.v
FUNC_SDC ?= $(VANTH_ROOT)/constraints/vanth_stb_func.sdc
FLOW_SDC = $(VANTH_ROOT)/constraints/vanth_stb_flow.sdc
OPENROAD ?= openroad

FLOW_WORK = $(VANTH_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vanth_stb/base
PLACE_OUT = $(VANTH_ROOT)/build/place
FINAL_OUT = $(VANTH_ROOT)/build/final
STAMPS = $(FLOW_WORK)/stamps

# Bar the weak cells and the flops without a scan twin of the same drive. The platform sets this list
# with '=', so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*

# Run the stock flow on the router. The synthesized netlist and SDC stand in the results folder, and
# -o keeps the stock flow from running its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VANTH_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  VANTH_ROOT=$(VANTH_ROOT) VANTH_NETLIST=$(NETLIST) VANTH_SDC=$(FLOW_SDC) VANTH_PLACE=$(PLACE_OUT) \
  OPENROAD_EXE=$(shell command -v $(ROUTER)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route final check-floorplan check-clock-layers flow-tool

flow-tool:
	@test -n "$(ROUTER)" || { echo "flow: ROUTER is not set; tools/tools.mk names the router"; exit 1; }
	@command -v $(ROUTER) >/dev/null || { echo "flow: router $(ROUTER) not found"; exit 1; }

# Take in a new netlist, SDC or flow setting, and drop the databases made from the old ones. The stock
# flow does not track its hooks, and the whole layout to placement takes about a minute.
FLOW_SETTINGS = $(VANTH_ROOT)/flow/config.mk $(VANTH_ROOT)/flow/flow.mk $(addprefix $(VANTH_ROOT)/flow/,outline.tcl floorplan.tcl \
  vanth_stb_start.def scan_swap.tcl pdn.tcl spare_cells.tcl scan_stitch.tcl padding.tcl wire_rc.tcl)

# Drop only the databases of a later stage whose hooks changed, so that the flow restarts there
CTS_SETTINGS = $(addprefix $(VANTH_ROOT)/flow/,cts_prepare.tcl cts_finish.tcl scan_reorder.tcl hold_classes.tcl \
  macro_gates.tcl clock_classes.tcl) \
  $(VANTH_ROOT)/tools/clock_tree_repair.tcl
ROUTE_SETTINGS = $(addprefix $(VANTH_ROOT)/flow/,route_prepare.tcl route_finish.tcl detail_route_prepare.tcl \
  clock_nets.tcl clock_classes.tcl) \
  $(VANTH_ROOT)/tools/net_layers.tcl
FINAL_SETTINGS = $(addprefix $(VANTH_ROOT)/flow/,final_prepare.tcl final_report.tcl)

$(STAMPS)/cts: $(CTS_SETTINGS)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/4_*
	touch $@

$(STAMPS)/route: $(ROUTE_SETTINGS)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/5_*
	touch $@

$(STAMPS)/final: $(FINAL_SETTINGS)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The core clock's period that the constraints read, kept as content, so that a new period lays the block
# out again and the same one rebuilds nothing
$(STAMPS)/period: FORCE
	@mkdir -p $(@D)
	@echo "$(VANTH_CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(FUNC_SDC) $(STAMPS)/period
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

floorplan: flow-tool $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# The placed layout, its report and picture are written again only after a new placement
place: floorplan
	$(ORFS) place
	if [ $(PLACE_OUT)/vanth_stb_place.png -nt $(FLOW_RESULTS)/3_place.odb ]; then exit 0; fi; \
	mkdir -p $(PLACE_OUT); \
	rm -f $(PLACE_OUT)/vanth_stb.def $(PLACE_OUT)/vanth_stb_place.png; \
	$(ORFS) run RUN_SCRIPT=$(VANTH_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report; \
	test -s $(PLACE_OUT)/vanth_stb.def; \
	$(ORFS) run RUN_SCRIPT=$(VANTH_ROOT)/flow/place_image.tcl RUN_LOG_NAME_STEM=3_7_place_image \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD)); \
	test -s $(PLACE_OUT)/vanth_stb_place.png

# Clock tree, routing with fill, and the final database, GDS and report
cts: place $(STAMPS)/cts
	$(ORFS) cts

route: cts $(STAMPS)/route
	$(ORFS) route

# Copy out the final layout under the names that sign-off reads, then draw it
final: route $(STAMPS)/final
	$(ORFS) finish
	mkdir -p $(FINAL_OUT)
	for kind in def gds v sdc; do cp $(FLOW_RESULTS)/6_final.$$kind $(FINAL_OUT)/vanth_stb.$$kind; done
	rm -f $(FINAL_OUT)/vanth_stb.png $(FINAL_OUT)/vanth_stb_spares.png
	$(ORFS) run RUN_SCRIPT=$(VANTH_ROOT)/flow/final_image.tcl RUN_LOG_NAME_STEM=6_8_final_image \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD)) VANTH_FINAL=$(FINAL_OUT)
	test -s $(FINAL_OUT)/vanth_stb.png
	test -s $(FINAL_OUT)/vanth_stb_spares.png
	$(check_clock_layers)

# Clock routing layers of the final layout, also run alone on a layout that is already built
CLOCK_LAYERS_DEF ?= $(FINAL_OUT)/vanth_stb.def
check_clock_layers = $(OPENROAD) -no_init -python -exit $(VANTH_ROOT)/scripts/check_clock_layers.py \
  --def $(CLOCK_LAYERS_DEF) --clock clk_core --clock clk_cfg

check-clock-layers:
	$(check_clock_layers)

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
check-floorplan:
	python3 $(VANTH_ROOT)/scripts/check_floorplan.py --def $(PLACE_OUT)/vanth_stb.def \
	  --config $(VANTH_ROOT)/flow/config.mk \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_64x64.lef
