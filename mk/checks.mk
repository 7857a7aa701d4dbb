# Project checks beside sign-off

include $(CURDIR)/tools/checks.mk

CHECK_DEF ?= build/final/vanth_stb.def
CHECK_SYNTH ?= build/synth/vanth_stb.v
CHECK_SPEF ?= $(firstword $(wildcard build/final/vanth_stb.spef $(FLOW_RESULTS)/6_final.spef))
CHECK_WORK := build/checks
REPORT_DIR := build/reports

SPARE_SETTINGS := flow/spare_cells.tcl
SPECIFICATION := doc/plan.rst
START_DEF := flow/vanth_stb_start.def
SPARE_MAP ?= $(REPORT_DIR)/spare_map.csv
# Use list of a metal-only change (instance,pin,net for every pin of each spare that it uses). Empty for a
# layout whose spares are all free.
SPARE_USE ?=

.PHONY: checks scan-shift four-state rules-report clock-layers-probe design-figures spare-map clock-report power-report \
  change-paths hold-skew-trace branch-image layout-images

checks: scan-shift four-state rules-report design-figures spare-map clock-report power-report

# Shift a random pattern through all eight chains of the layout's netlist
scan-shift:
	python3 tests/scan_shift.py $(CHECK_DEF) --simulator $(GATE_SIMULATOR) --work $(CHECK_WORK)/scan_shift \
	  $(if $(SPARE_USE),--spare-use $(SPARE_USE))

# Both resets from an unknown start, on the synthesized and the layout's netlist
four-state:
	python3 tests/four_state_reset.py $(CHECK_SYNTH) $(CHECK_DEF) --simulator $(GATE_SIMULATOR) \
	  --work $(CHECK_WORK)/four_state

# Clock layers, reserved M7 stripes and padding on the routed layout
rules-report:
	$(OPENROAD) -no_init -python -exit scripts/rules_report.py --def $(CHECK_DEF) --report $(REPORT_DIR)/rules.txt

# Plant a trunk that drives registers in a copy of the layout (a spare buffer's input moved onto a leaf
# of the register tree), and see the flow's stop, the clock layer check and the rules report fail on it
CLOCK_PROBE := $(CHECK_WORK)/clock_layers_probe
clock-layers-probe:
	@mkdir -p $(CLOCK_PROBE)
	python3 tests/clock_layers/plant_mixed_net.py --def $(CHECK_DEF) --output $(CLOCK_PROBE)/mixed.def
	@echo "clock-layers-probe: the flow's classes"
	@if PROBE_LEFS="$(KIT_LEFS)" PROBE_DEF=$(CLOCK_PROBE)/mixed.def VANTH_ROOT=$(CURDIR) \
	  $(OPENROAD) -no_init -exit tests/clock_layers/flow_stop.tcl; then \
	  echo "clock-layers-probe: FAIL  the flow's classes passed the planted net"; exit 1; fi
	@echo "clock-layers-probe: the clock layer check"
	@if $(MAKE) --no-print-directory check-clock-layers CLOCK_LAYERS_DEF=$(CLOCK_PROBE)/mixed.def; then \
	  echo "clock-layers-probe: FAIL  the clock layer check passed the planted net"; exit 1; fi
	@echo "clock-layers-probe: the rules report"
	@if $(MAKE) --no-print-directory rules-report CHECK_DEF=$(CLOCK_PROBE)/mixed.def REPORT_DIR=$(CLOCK_PROBE); then \
	  echo "clock-layers-probe: FAIL  the rules report passed the planted net"; exit 1; fi
	@echo "clock-layers-probe: PASS  the flow, the clock layer check and the rules report each failed on the planted net"

# Outline, supply pins, hold buffers, utilization, Vt mix, spares, chains, pin edges and port-register clocks
design-figures:
	$(OPENROAD) -no_init -python -exit scripts/design_figures.py --def $(CHECK_DEF) --netlist $(CHECK_SYNTH) \
	  --liberty $(SLOW_LIBS) --sdc $(FUNC_SDC) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --start $(START_DEF) \
	  --spare-settings $(SPARE_SETTINGS) --specification $(SPECIFICATION) $(if $(SPARE_USE),--use $(SPARE_USE)) \
	  --report $(REPORT_DIR)/design_figures.txt

# Map of the spare cells, which stops on a spare without its tie or left on logic, unless the use list
# names the spare and its nets
spare-map:
	$(OPENROAD) -no_init -python -exit scripts/spare_map.py --def $(CHECK_DEF) --settings $(SPARE_SETTINGS) \
	  $(if $(SPARE_USE),--use $(SPARE_USE)) --output $(SPARE_MAP)

# Routed layout of the flow, its netlist and parasitics, and the kit's LEF for a DEF
LAYOUT_DB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
LAYOUT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
CHECK_CORNERS := SS TT FF
corner_libs = $(call handoff_libs,$(1))
session_field = $(word $(1),$(subst _, ,$(2)))

# Insertion delay, skew and phase of both clocks, and the largest clock slew, at each corner and mode.
# CLOCK_SLEW_LIMIT (ps) replaces the SDC's set_max_transition -clock_path.
CLOCK_LAYOUT ?= $(LAYOUT_DB)
CLOCK_WORK := $(CHECK_WORK)/clock
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(CLOCK_WORK)/$(mode)_$(corner).txt))

clock-report: $(CLOCK_SESSIONS)
	python3 scripts/clock_report.py --work $(CLOCK_WORK) --corners $(CHECK_CORNERS) \
	  --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) --layout $(CLOCK_LAYOUT) --spef $(LAYOUT_SPEF) \
	  --netlist $(LAYOUT_NETLIST) $(if $(CLOCK_SLEW_LIMIT),--slew-limit $(CLOCK_SLEW_LIMIT)) \
	  --report $(REPORT_DIR)/clock_report.txt

$(CLOCK_WORK)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CLOCK_REPORT_MODE=$(call session_field,1,$*) CLOCK_REPORT_CORNER=$(call session_field,2,$*) \
	  CLOCK_REPORT_LIBS="$(call corner_libs,$(call session_field,2,$*))" CLOCK_REPORT_LEFS="$(KIT_LEFS)" \
	  CLOCK_REPORT_LAYOUT=$(CLOCK_LAYOUT) CLOCK_REPORT_SPEF=$(LAYOUT_SPEF) \
	  CLOCK_REPORT_SDC=$(if $(filter shift,$(call session_field,1,$*)),$(SHIFT_SDC),$(FUNC_SDC)) \
	  CLOCK_REPORT_OUTPUT=$@ $(clock_session) scripts/clock_report.tcl > $(CLOCK_WORK)/$*.log 2>&1 \
	  || { tail -3 $(CLOCK_WORK)/$*.log; exit 1; }
	@grep '^clock report' $(CLOCK_WORK)/$*.log

# Worst setup and hold paths through the spares that a change uses, at each corner and mode
CHANGE_WORK := $(CHECK_WORK)/change
CHANGE_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(CHANGE_WORK)/$(mode)_$(corner).txt))

change-paths: $(CHANGE_SESSIONS)
	python3 scripts/change_paths.py --work $(CHANGE_WORK) --report $(REPORT_DIR)/change_paths.txt

$(CHANGE_WORK)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@if [ -z "$(SPARE_USE)" ]; then echo "change paths: FAIL no use list given (SPARE_USE)"; exit 1; fi
	CHANGE_PATHS_MODE=$(call session_field,1,$*) CHANGE_PATHS_CORNER=$(call session_field,2,$*) \
	  CHANGE_PATHS_LIBS="$(call corner_libs,$(call session_field,2,$*))" CHANGE_PATHS_LAYOUT=$(LAYOUT_DB) \
	  CHANGE_PATHS_SPEF=$(LAYOUT_SPEF) CHANGE_PATHS_USE=$(SPARE_USE) \
	  CHANGE_PATHS_SDC=$(if $(filter shift,$(call session_field,1,$*)),$(SHIFT_SDC),$(FUNC_SDC)) \
	  CHANGE_PATHS_OUTPUT=$@ $(clock_session) scripts/change_paths.tcl > $(CHANGE_WORK)/$*.log 2>&1 \
	  || { tail -3 $(CHANGE_WORK)/$*.log; exit 1; }
	@grep '^change paths' $(CHANGE_WORK)/$*.log

# Workload power and leakage at each corner, with the activity of the sign-off run on this layout
POWER_LAYOUT ?= $(LAYOUT_DEF)
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_CONDITIONS := SS=0.63V,100C TT=0.70V,25C FF=0.77V,0C
POWER_WORK := $(CHECK_WORK)/power

power-report: $(foreach corner,$(CHECK_CORNERS),$(POWER_WORK)/power_$(corner).txt)
	python3 scripts/power_report.py --work $(POWER_WORK) --corners $(POWER_CONDITIONS) --typical TT \
	  --limits signoff/vanth_stb.limits.toml --signoff $(POWER_SIGNOFF)/report.json \
	  --layout $(POWER_LAYOUT) --activity $(POWER_ACTIVITY) --macro-liberty $(lastword $(call corner_libs,TT)) \
	  --report $(REPORT_DIR)/power_report.txt

$(POWER_WORK)/power_%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	POWER_REPORT_CORNER=$* POWER_REPORT_LIBS="$(call corner_libs,$*)" POWER_REPORT_LEFS="$(KIT_LEFS)" \
	  POWER_REPORT_LAYOUT=$(POWER_LAYOUT) POWER_REPORT_SPEF=$(LAYOUT_SPEF) POWER_REPORT_SDC=$(FUNC_SDC) \
	  POWER_REPORT_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT_OUTPUT=$@ \
	  $(power_session) scripts/power_report.tcl > $(POWER_WORK)/power_$*.log 2>&1 \
	  || { tail -3 $(POWER_WORK)/power_$*.log; exit 1; }
	@grep '^power report' $(POWER_WORK)/power_$*.log

# Hold buffers by class and clock skew of a release's layout against another's, with trial layouts
# beside them. TRACE_LAYOUTS holds LABEL=final.odb,final.spef,tree_step.odb for each.
TRACE_WORK := $(CHECK_WORK)/hold_skew_trace
TRACE_REPORT ?= $(REPORT_DIR)/hold_skew_trace.txt
TRACE_JOBS ?= 2

hold-skew-trace:
	python3 scripts/hold_skew_trace.py --router "$(clock_session)" --sdc $(FUNC_SDC) --wire-rc flow/wire_rc.tcl \
	  --platform-dir $(FLOW_HOME)/platforms/asap7 --lef $(KIT_LEFS) \
	  --libs SS="$(call corner_libs,SS)" TT="$(call corner_libs,TT)" FF="$(call corner_libs,FF)" \
	  --layout $(TRACE_LAYOUTS) --base $(TRACE_BASE) --new $(TRACE_NEW) --jobs $(TRACE_JOBS) \
	  --work $(TRACE_WORK) --report $(TRACE_REPORT)

# Picture of the macro clock gates and their branches on the routed layout
BRANCH_IMAGE ?= build/final/vanth_stb_macro_branches.png

branch-image:
	@mkdir -p $(dir $(BRANCH_IMAGE))
	rm -f $(BRANCH_IMAGE)
	python3 scripts/macro_branch_image.py --def $(CHECK_DEF) --lef $(KIT_LEFS) --out $(BRANCH_IMAGE)

# Worst setup paths and placement density on the routed layout. The path table holds a row for every pin
# of each path, in path order, with the path's rank and slack and the pin's place.
WORST_PATHS ?= $(REPORT_DIR)/worst_paths_$(VANTH_CORE_PERIOD_PS).tsv
PATHS_IMAGE ?= build/final/vanth_stb_worst_paths.png
DENSITY_IMAGE ?= build/final/vanth_stb_density.png
DENSITY_BIN ?= 2

layout-images:
	@mkdir -p $(dir $(PATHS_IMAGE)) $(dir $(DENSITY_IMAGE))
	rm -f $(PATHS_IMAGE) $(DENSITY_IMAGE)
	python3 scripts/layout_images.py --def $(CHECK_DEF) --lef $(KIT_LEFS) --paths $(WORST_PATHS) \
	  --bin $(DENSITY_BIN) --paths-image $(PATHS_IMAGE) --density-image $(DENSITY_IMAGE)
