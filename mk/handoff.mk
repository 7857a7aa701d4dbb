# Vanth-STB hand-off views

include $(CURDIR)/tools/handoff.mk

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_RESULTS ?= $(CURDIR)/build/flow/results/asap7/vanth_stb/base
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_GDS ?= build/final/vanth_stb.gds
HANDOFF_DEF ?= build/final/vanth_stb.def
HANDOFF_SCRIPTS := scripts/handoff_views.tcl scripts/handoff_stripes.tcl

# Corner libraries: both flavours of the kit's cells, and the macro, which has a typical view only
handoff_libs = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*))) \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib
HANDOFF_LIBS_slow = $(call handoff_libs,SS)
HANDOFF_LIBS_typical = $(call handoff_libs,TT)
HANDOFF_LIBS_fast = $(call handoff_libs,FF)
HANDOFF_CORNERS := slow typical fast

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/vanth_stb,.gds .lef .v .spef _func.sdc _shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vanth_stb_$(corner).lib)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_views.py --def $(HANDOFF_DEF) --lef $(HANDOFF_DIR)/vanth_stb.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/vanth_stb_$(corner).lib) \
	  --clock clk_core --clock clk_cfg --untimed scan_en --untimed scan_mode --signoff signoff/vanth_stb.toml
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Stop on a missing input, since the hand-off never rebuilds the layout
$(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS) $(HANDOFF_DEF) $(FUNC_SDC) $(SHIFT_SDC):
	@echo "handoff: missing input $@"
	@exit 1

# Copy the layout, netlist, parasitics and mode constraints
$(HANDOFF_DIR)/vanth_stb.gds: $(HANDOFF_GDS)
$(HANDOFF_DIR)/vanth_stb.v: $(HANDOFF_NETLIST)
$(HANDOFF_DIR)/vanth_stb.spef: $(HANDOFF_SPEF)
$(HANDOFF_DIR)/vanth_stb_func.sdc: $(FUNC_SDC)
$(HANDOFF_DIR)/vanth_stb_shift.sdc: $(SHIFT_SDC)
$(addprefix $(HANDOFF_DIR)/vanth_stb,.gds .v .spef _func.sdc _shift.sdc):
	@mkdir -p $(@D)
	test -s $<
	cp $< $@

# Write the abstract from the routed database
$(HANDOFF_DIR)/vanth_stb.lef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) $(HANDOFF_DEF)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$@ \
	  $(write_views) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	test -s $@

# Drop set_driving_cell from the functional constraints, because write_timing_model would count the
# clock port's driver into every arc
$(HANDOFF_WORK)/vanth_stb_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	grep -q create_clock $@

# Write each corner's timing model in a session of its own, because with several corners loaded
# every model takes the slow clock-to-output
$(HANDOFF_DIR)/vanth_stb_%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/vanth_stb_views.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	@test -n "$(strip $(HANDOFF_LIBS_$*))" || { echo "handoff: no libraries for corner $*"; exit 1; }
	HANDOFF_VIEW=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_WORK)/vanth_stb_views.sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_OUTPUT=$@ \
	  $(write_views) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/timing_$*.log
	test -s $@
