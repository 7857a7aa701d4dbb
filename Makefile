# Vanth-STB

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
# Absolute paths, because the layout flow runs in its own folder
FUNC_SDC := $(CURDIR)/constraints/vanth_stb_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/vanth_stb_shift.sdc
SYNTH_DIR := $(CURDIR)/build/synth
NETLIST ?= $(SYNTH_DIR)/vanth_stb.v
PLACED_DEF ?= build/place/vanth_stb.def

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth eqcheck early FORCE

# Rewrite a stamp only when the content of its inputs changes, so that a new date alone rebuilds nothing
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/vanth_stb.v
	@cat $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(SLOW_LIBS))

$(SYNTH_DIR)/vanth_stb.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(RTL_FILES) -> $@"
	@$(synthesize)

# Equivalence of a netlist with the RTL
eqcheck: $(NETLIST) $(SYNTH_DIR)/vanth_stb.v
	@echo "eqcheck: $(NETLIST) against the RTL"
	@$(prove_equal)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/vanth_stb.toml --early $(PLACED_DEF)
