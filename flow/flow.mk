# Vanth-STB layout flow

VANTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(VANTH_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(VANTH_ROOT)/build/synth/vanth_stb.v
FUNC_SDC ?= $(VANTH_ROOT)/constraints/vanth_stb_func.sdc
OPENROAD ?= openroad

FLOW_WORK = $(VANTH_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vanth_stb/base
PLACE_OUT = $(VANTH_ROOT)/build/place

# Bar the weak cells and the flops without a scan twin of the same drive. The platform sets this list
# with '=', so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*

# Run the stock flow on the router. The synthesized netlist and SDC stand in the results folder, and
# -o keeps the stock flow from running its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VANTH_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  VANTH_ROOT=$(VANTH_ROOT) VANTH_NETLIST=$(NETLIST) VANTH_SDC=$(FUNC_SDC) VANTH_PLACE=$(PLACE_OUT) \
  OPENROAD_EXE=$(shell command -v $(ROUTER)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check-floorplan flow-tool

flow-tool:
	@test -n "$(ROUTER)" || { echo "flow: ROUTER is not set; tools/tools.mk names the router"; exit 1; }
	@command -v $(ROUTER) >/dev/null || { echo "flow: router $(ROUTER) not found"; exit 1; }

# Take in a new netlist, SDC or flow setting, and drop the databases made from the old ones. The stock
# flow does not track its hooks, and the whole layout to placement takes about a minute.
FLOW_SETTINGS = $(VANTH_ROOT)/flow/config.mk $(wildcard $(VANTH_ROOT)/flow/*.tcl)

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

floorplan: flow-tool $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	mkdir -p $(PLACE_OUT)
	rm -f $(PLACE_OUT)/vanth_stb.def $(PLACE_OUT)/vanth_stb_place.png
	$(ORFS) run RUN_SCRIPT=$(VANTH_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	test -s $(PLACE_OUT)/vanth_stb.def
	$(ORFS) run RUN_SCRIPT=$(VANTH_ROOT)/flow/place_image.tcl RUN_LOG_NAME_STEM=3_7_place_image \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD))
	test -s $(PLACE_OUT)/vanth_stb_place.png

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
check-floorplan:
	python3 $(VANTH_ROOT)/scripts/check_floorplan.py --def $(PLACE_OUT)/vanth_stb.def \
	  --config $(VANTH_ROOT)/flow/config.mk \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_64x64.lef
