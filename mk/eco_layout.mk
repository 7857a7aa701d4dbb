# Layout ECO on the routed final layout

# Start from the layout that make final builds
ECO_START_DEF := build/final/vanth_stb.def
ECO_START_NETLIST := build/final/vanth_stb.v
ECO_START_DB := $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC := $(FLOW_RESULTS)/6_final.sdc
ECO_PATCHED := $(ECO_SYNTH_DIR)/vanth_stb.v
ECO_FINAL := $(ECO_BUILD)/final
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_WORK := $(ECO_BUILD)/work
ECO_FAST_LIBS = $(call handoff_libs,FF)
ECO_SCRIPTS := eco/cone_patch.py eco/eco_layout.tcl flow/clock_nets.tcl flow/wire_rc.tcl \
	tools/net_layers.tcl mk/eco_layout.mk
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ECO_GDS_CELLS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: eco-layout

eco-layout: eco-patch-set $(ECO_FINAL)/vanth_stb.gds $(ECO_FINAL)/eco_cells.png

# The layout is made again only when the content of an input changes
$(ECO_BUILD)/layout_inputs.sha256: $(ECO_START_DEF) $(ECO_START_DB) $(ECO_PATCHED) FORCE
	$(call content_stamp,$(ECO_START_DEF) $(ECO_START_NETLIST) $(ECO_START_DB) $(ECO_START_SDC) $(ECO_PATCHED) \
	  $(ECO_SCRIPTS),$(SLOW_LIBS) $(ECO_FAST_LIBS) $(TOOL_VERSIONS))

# Cone patch: the patched registers' fan-in, cut where the layout already has the function
$(ECO_BUILD)/patch/cone_patch.tcl: $(ECO_BUILD)/layout_inputs.sha256
	@mkdir -p $(@D) $(ECO_REPORTS)
	python3 eco/cone_patch.py --layout $(ECO_START_NETLIST) --def $(ECO_START_DEF) --patched $(ECO_PATCHED) \
	  --liberty $(SLOW_LIBS) --out $@ --report $(ECO_REPORTS)/cone_patch.txt

# Placement, clocking, scan, routing and extraction of the patch in the router, on the flow's database
$(ECO_FINAL)/vanth_stb.def: $(ECO_BUILD)/patch/cone_patch.tcl
	@mkdir -p $(@D) $(ECO_REPORTS)
	rm -f $(ECO_FINAL)/vanth_stb.*
	ECO_THREADS=$(THREADS) ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	  ECO_START_DB=$(ECO_START_DB) ECO_START_SDC=$(ECO_START_SDC) ECO_PATCH=$< \
	  ECO_WIRE_RC=flow/wire_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  ECO_CLOCK_NETS=flow/clock_nets.tcl NET_LAYERS_TCL=tools/net_layers.tcl \
	  ECO_OUT=$(ECO_FINAL) ECO_REPORTS=$(ECO_REPORTS) \
	  $(ROUTER) -no_init -exit eco/eco_layout.tcl 2>&1 | tee $(ECO_REPORTS)/eco_layout.log
	test -s $(ECO_FINAL)/vanth_stb.odb && test -s $(ECO_FINAL)/vanth_stb.spef

# GDS streamed as the flow's final stage does, with a technology file whose LEF paths start at the DEF
$(ECO_FINAL)/vanth_stb.gds: $(ECO_FINAL)/vanth_stb.def
	@mkdir -p $(ECO_WORK)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_WORK)/klayout.lyt --reference-dir $(abspath $(ECO_FINAL)) \
	  --lef-files $(abspath $(KIT_LEFS)) --map-files
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=vanth_stb -rd in_def=$(abspath $<) \
	  -rd in_files="$(ECO_GDS_CELLS)" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(ECO_WORK))/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(ECO_REPORTS)/gds.log
	test -s $@

# Picture of the new and resized cells
$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL)/vanth_stb.def eco/eco_image.py
	python3 eco/eco_image.py --start $(ECO_START_DEF) --def $< --out $@ \
	  --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))
