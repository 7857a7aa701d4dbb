# Vanth-STB hand-off views

include $(CURDIR)/tools/handoff.mk

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_RESULTS ?= $(CURDIR)/build/flow/results/asap7/vanth_stb/base
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_GDS ?= build/final/vanth_stb.gds
HANDOFF_DEF ?= build/final/vanth_stb.def
# Parasitics extracted from HANDOFF_DEF as sign-off extracts them, unless a file is named
HANDOFF_EXTRACTED := $(HANDOFF_WORK)/vanth_stb.spef
HANDOFF_SPEF ?= $(HANDOFF_EXTRACTED)
HANDOFF_RULES ?= $(REPORT_DIR)/rules.txt
HANDOFF_SPARES ?= $(REPORT_DIR)/spare_map.csv
HANDOFF_SCRIPTS := scripts/handoff_views.tcl scripts/handoff_stripes.tcl
# Sign-off configuration of the layout, and the run whose port slack the hand-off must repeat. The
# hand-off makes its own run with the slack checks alone when none is named.
HANDOFF_SIGNOFF_CONFIG ?= signoff/vanth_stb.toml
HANDOFF_OWN_RUN := build/signoff/handoff
HANDOFF_SIGNOFF_RUN ?= $(HANDOFF_OWN_RUN)

# Corner libraries: both flavours of the kit's cells, and the macro, which has a typical view only
handoff_libs = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*))) \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib
HANDOFF_LIBS_ss = $(call handoff_libs,SS)
HANDOFF_LIBS_tt = $(call handoff_libs,TT)
HANDOFF_LIBS_ff = $(call handoff_libs,FF)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
HANDOFF_LEFS = $(KIT_LEFS)
TIMER ?= sta

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/vanth_stb_$(mode)_$(corner).lib))
HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/vanth_stb_$(mode)_$(corner).sdc))
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/vanth_stb,.gds .v .spef _rules.txt _spares.csv)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/vanth_stb.lef $(HANDOFF_CONSTRAINTS) $(HANDOFF_MODELS)

.PHONY: handoff check-views handoff-signoff

# Drop files that are no view of this hand-off, such as models of a corner no longer written, so that
# the folder holds exactly what the check reads
handoff: $(HANDOFF_VIEWS)
	find $(HANDOFF_DIR) -maxdepth 1 -type f $(foreach view,$(notdir $(HANDOFF_VIEWS)),! -name '$(view)') -print -delete
	$(MAKE) --no-print-directory handoff-signoff
	$(MAKE) --no-print-directory check-views
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Run sign-off's slack checks on the layout when the named run did not time it. A run named on the command
# line is never overwritten. The run may fail on slack and still serve the comparison.
handoff-signoff:
	if python3 scripts/check_handoff_timing.py same-layout --signoff-run $(HANDOFF_SIGNOFF_RUN) --def $(HANDOFF_DEF); then \
	  echo "handoff: $(HANDOFF_SIGNOFF_RUN) timed $(HANDOFF_DEF)"; \
	elif [ "$(HANDOFF_SIGNOFF_RUN)" = "$(HANDOFF_OWN_RUN)" ]; then \
	  signoff run $(HANDOFF_SIGNOFF_CONFIG) --only slack -j $(THREADS) --out $(HANDOFF_SIGNOFF_RUN) \
	    || test -s $(HANDOFF_SIGNOFF_RUN)/report.json; \
	else \
	  echo "handoff: $(HANDOFF_SIGNOFF_RUN) did not time $(HANDOFF_DEF)"; exit 1; \
	fi

# Check the views as they stand, and never rebuild one. Both checks run, so that one call reports every miss.
check-views:
	status=0; \
	python3 scripts/check_views.py --folder $(HANDOFF_DIR) --def $(HANDOFF_DEF) --config flow/config.mk \
	  --start $(START_DEF) \
	  --gds $(HANDOFF_DIR)/vanth_stb.gds --lef $(HANDOFF_DIR)/vanth_stb.lef \
	  --netlist $(HANDOFF_DIR)/vanth_stb.v --spef $(HANDOFF_DIR)/vanth_stb.spef \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --sdc $(mode):$(corner)=$(HANDOFF_DIR)/vanth_stb_$(mode)_$(corner).sdc)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --liberty $(mode):$(corner)=$(HANDOFF_DIR)/vanth_stb_$(mode)_$(corner).lib)) \
	  --rules $(HANDOFF_DIR)/vanth_stb_rules.txt --spares $(HANDOFF_DIR)/vanth_stb_spares.csv \
	  --clock clk_core --clock clk_cfg --untimed scan_en --untimed scan_mode \
	  --scan-in scan_in --scan-out scan_out --signoff $(HANDOFF_SIGNOFF_CONFIG) || status=1; \
	python3 scripts/check_handoff_timing.py compare --def $(HANDOFF_DEF) --signoff-run $(HANDOFF_SIGNOFF_RUN) \
	  --netlist $(HANDOFF_DIR)/vanth_stb.v --spef $(HANDOFF_DIR)/vanth_stb.spef \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --sdc $(mode):$(corner)=$(HANDOFF_DIR)/vanth_stb_$(mode)_$(corner).sdc)) \
	  $(foreach corner,ss ff,$(foreach library,$(HANDOFF_LIBS_$(corner)),--liberty $(corner)=$(library))) \
	  --setup-corner ss --hold-corner ff --timer "$(TIMER) -no_init -no_splash -threads 1 -exit" \
	  --jobs $(if $(filter 1,$(THREADS)),1,2) --work $(HANDOFF_WORK)/ports \
	  --clock clk_core --clock clk_cfg --untimed scan_en --untimed scan_mode \
	  --no-hold rst_core_n --no-hold rst_cfg_n --scan scan_in --scan scan_out \
	  --signoff $(HANDOFF_SIGNOFF_CONFIG) || status=1; \
	exit $$status

# Stop on a missing input, since the hand-off never rebuilds the layout
$(HANDOFF_DB) $(HANDOFF_NETLIST) $(filter-out $(HANDOFF_EXTRACTED),$(HANDOFF_SPEF)) $(HANDOFF_GDS) $(HANDOFF_DEF) $(FUNC_SDC) $(SHIFT_SDC):
	@echo "handoff: missing input $@"
	@exit 1

# Extract the parasitics from the routed DEF
$(HANDOFF_EXTRACTED): $(HANDOFF_DEF) scripts/handoff_extract.tcl
	@mkdir -p $(@D)
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_tt)" \
	  HANDOFF_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  HANDOFF_OUTPUT=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_extract.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/extract.log
	test -s $@

# Write each mode's constraints with the budget references measured on the layout, so that they source
# nothing. Each corner is written in a session of its own, with that corner alone loaded, as sign-off times
# one corner at a time: the reference register of each clock is then the one nearest the mean latency at
# that corner, as in sign-off. The clock gates are opened in the libraries as sign-off opens them.
define handoff_constraints
$(HANDOFF_DIR)/vanth_stb_$(1)_$(2).sdc: $(HANDOFF_SDC_$(1)) $(HANDOFF_DEF) $(HANDOFF_SPEF) scripts/handoff_constraints.tcl \
	  scripts/handoff_liberty.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@test -n "$$(strip $$(HANDOFF_LIBS_$(2)))" || { echo "handoff: no libraries for corner $(2)"; exit 1; }
	HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_CORNERS="$(2)" \
	  HANDOFF_LIBS_$(2)="$$$$(python3 scripts/handoff_liberty.py --folder $(HANDOFF_WORK)/liberty_$(1)_$(2) \
	    $(HANDOFF_LIBS_$(2)))" HANDOFF_OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_constraints.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/constraints_$(1)_$(2).log
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_constraints,$(mode),$(corner)))))

# Write the rules report of the routed layout, which stops on a violation
$(HANDOFF_RULES): $(HANDOFF_DEF) scripts/rules_report.py
	$(MAKE) --no-print-directory rules-report CHECK_DEF=$(HANDOFF_DEF)
	test -s $@

# Write the spare-cell map of the routed layout, which stops on a spare without its tie or left on logic,
# unless the use list SPARE_USE names the spare and its nets
$(HANDOFF_SPARES): $(HANDOFF_DEF) scripts/spare_map.py scripts/spare_cells.py $(SPARE_SETTINGS) $(SPARE_USE)
	$(MAKE) --no-print-directory spare-map CHECK_DEF=$(HANDOFF_DEF) SPARE_MAP=$@ SPARE_USE=$(SPARE_USE)
	test -s $@

# Copy the layout, netlist, parasitics, rules report and spare map
$(HANDOFF_DIR)/vanth_stb.gds: $(HANDOFF_GDS)
$(HANDOFF_DIR)/vanth_stb.v: $(HANDOFF_NETLIST)
$(HANDOFF_DIR)/vanth_stb.spef: $(HANDOFF_SPEF)
$(HANDOFF_DIR)/vanth_stb_rules.txt: $(HANDOFF_RULES)
$(HANDOFF_DIR)/vanth_stb_spares.csv: $(HANDOFF_SPARES)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	test -s $<
	cp $< $@

# Write the abstract from the routed database
$(HANDOFF_DIR)/vanth_stb.lef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) $(HANDOFF_DEF)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$@ \
	  $(write_views) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	test -s $@

# Drop set_driving_cell from each mode's constraints, because write_timing_model would count the clock
# port's driver into every arc
$(HANDOFF_WORK)/vanth_stb_%_views.sdc: FORCE
	@mkdir -p $(@D)
	@test -s "$(HANDOFF_SDC_$*)" || { echo "handoff: no constraints for mode $*"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_SDC_$*) > $@.new
	grep -q create_clock $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write each corner and mode's timing model in a session of its own, because with several corners
# loaded every model takes the slow clock-to-output
define handoff_model
$(HANDOFF_WORK)/models/vanth_stb_$(1)_$(2).lib: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	@test -n "$$(strip $$(HANDOFF_LIBS_$(2)))" || { echo "handoff: no libraries for corner $(2)"; exit 1; }
	HANDOFF_VIEW=$(2) HANDOFF_MODE=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_OUTPUT=$$@ \
	  $$(write_views) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/timing_$(1)_$(2).log
	test -s $$@

# Give the clock pins the mode's clock-path transition limit. The view writer leaves them at the
# library's limit of about 320 ps, which would let a slow clock edge at the pin pass the top's timer.
$(HANDOFF_DIR)/vanth_stb_$(1)_$(2).lib: $(HANDOFF_WORK)/models/vanth_stb_$(1)_$(2).lib $(HANDOFF_SDC_$(1)) \
	  scripts/model_clock_limit.py
	python3 scripts/model_clock_limit.py --sdc $(HANDOFF_SDC_$(1)) --clock clk_core --clock clk_cfg \
	  --output $$@ $$<
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_model,$(mode),$(corner)))))

# Timing models against flat timing of the netlist and parasitics, one corner and mode a session
COMPARE_WORK := build/compare_models
COMPARE_MACRO := fakeregfile_64x64
COMPARE_RUNS := $(foreach design,flat model,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(COMPARE_WORK)/$(design)_$(mode)_$(corner).txt)))

.PHONY: compare-models

compare-models: $(COMPARE_RUNS)
	python3 scripts/compare_models.py table --work $(COMPARE_WORK) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) | tee $(COMPARE_WORK)/table.txt

$(COMPARE_WORK)/vanth_stb_wrapper.v: $(HANDOFF_DIR)/vanth_stb.v scripts/compare_models.py
	python3 scripts/compare_models.py wrapper --netlist $< --output $@

define compare_session
$(COMPARE_WORK)/flat_$(1)_$(2).txt: $(HANDOFF_DIR)/vanth_stb.v $(HANDOFF_DIR)/vanth_stb.spef \
	  $(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc scripts/compare_models.tcl
	@mkdir -p $$(@D)
	COMPARE_DESIGN=flat COMPARE_MODE=$(1) COMPARE_CORNER=$(2) COMPARE_LIBS="$$(HANDOFF_LIBS_$(2))" \
	  COMPARE_NETLIST=$(HANDOFF_DIR)/vanth_stb.v COMPARE_SPEF=$(HANDOFF_DIR)/vanth_stb.spef \
	  COMPARE_SDC=$(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc COMPARE_MACRO=$(COMPARE_MACRO) COMPARE_OUTPUT=$$@ \
	  $$(run_timer) scripts/compare_models.tcl 2>&1 | tee $(COMPARE_WORK)/flat_$(1)_$(2).log

$(COMPARE_WORK)/model_$(1)_$(2).txt: $(HANDOFF_DIR)/vanth_stb_$(1)_$(2).lib $(COMPARE_WORK)/vanth_stb_wrapper.v \
	  $(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc scripts/compare_models.tcl
	@mkdir -p $$(@D)
	COMPARE_DESIGN=model COMPARE_MODE=$(1) COMPARE_CORNER=$(2) COMPARE_MODEL=$(HANDOFF_DIR)/vanth_stb_$(1)_$(2).lib \
	  COMPARE_WRAPPER=$(COMPARE_WORK)/vanth_stb_wrapper.v COMPARE_SDC=$(HANDOFF_WORK)/vanth_stb_$(1)_views.sdc \
	  COMPARE_MACRO=$(COMPARE_MACRO) COMPARE_OUTPUT=$$@ \
	  $$(run_timer) scripts/compare_models.tcl 2>&1 | tee $(COMPARE_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call compare_session,$(mode),$(corner)))))

# Timing models against another release, by default release 3.0's committed port table, or against
# another release's hand-off folder or table (OTHER_VIEWS=FOLDER, such as runs/release_2_1_ports.csv with
# OTHER_RELEASE=2.1); a folder adds the abstracts. The comparison reads the views as they stand and
# rebuilds none.
OTHER_VIEWS ?= runs/release_3_0_ports.csv
OTHER_RELEASE ?= 3.0
THIS_RELEASE ?= 4.0
# Input transition (ps) and output load (fF) at which every table is read: the driver and load of the constraints
COMPARE_SLEW ?= 20
COMPARE_LOAD ?= 5
COMPARE_REPORT ?= $(REPORT_DIR)/compare_releases.txt

.PHONY: compare-releases

compare-releases:
	@test -n "$(OTHER_VIEWS)" || { echo "compare-releases: FAIL  no other release named; give OTHER_VIEWS=FOLDER or TABLE"; exit 1; }
	python3 scripts/compare_views.py --views $(HANDOFF_DIR) --other $(OTHER_VIEWS) \
	  --this-name "$(THIS_RELEASE)" --other-name "$(OTHER_RELEASE)" --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --clock clk_core --clock clk_cfg --slew $(COMPARE_SLEW) --load $(COMPARE_LOAD) \
	  --report $(COMPARE_REPORT)

# Port table of a release's hand-off views at the comparison's slew and load, such as
# runs/release_3_0_ports.csv. PORT_TABLE_SOURCE names the run and folder that the views come from.
PORT_TABLE ?= $(REPORT_DIR)/ports.csv
PORT_TABLE_SOURCE ?= $(abspath $(HANDOFF_DIR))

.PHONY: port-table

port-table:
	python3 scripts/port_table.py --views $(HANDOFF_DIR) --release "$(THIS_RELEASE)" --source "$(PORT_TABLE_SOURCE)" \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --clock clk_core --clock clk_cfg \
	  --slew $(COMPARE_SLEW) --load $(COMPARE_LOAD) --output $(PORT_TABLE)
