# Project checks beside sign-off

include $(CURDIR)/tools/checks.mk

OPENROAD ?= openroad
CHECK_DEF ?= build/final/vanth_stb.def
CHECK_SYNTH ?= build/synth/vanth_stb.v
CHECK_SPEF ?= $(firstword $(wildcard build/final/vanth_stb.spef $(FLOW_RESULTS)/6_final.spef))
CHECK_WORK := build/checks
REPORT_DIR := build/reports

.PHONY: checks scan-shift four-state rules-report design-figures

checks: scan-shift four-state rules-report design-figures

# Shift a random pattern through all eight chains of the layout's netlist
scan-shift:
	python3 tests/scan_shift.py $(CHECK_DEF) --simulator $(GATE_SIMULATOR) --work $(CHECK_WORK)/scan_shift

# Both resets from an unknown start, on the synthesized and the layout's netlist
four-state:
	python3 tests/four_state_reset.py $(CHECK_SYNTH) $(CHECK_DEF) --simulator $(GATE_SIMULATOR) \
	  --work $(CHECK_WORK)/four_state

# Clock layers, reserved M7 stripes and padding on the routed layout
rules-report:
	$(OPENROAD) -no_init -python -exit scripts/rules_report.py --def $(CHECK_DEF) --report $(REPORT_DIR)/rules.txt

# Outline, utilization, Vt mix, chains, pin edges and port-register clocks
design-figures:
	$(OPENROAD) -no_init -python -exit scripts/design_figures.py --def $(CHECK_DEF) --netlist $(CHECK_SYNTH) \
	  --liberty $(SLOW_LIBS) --sdc $(FUNC_SDC) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --report $(REPORT_DIR)/design_figures.txt
