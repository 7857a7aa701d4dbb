# Functional ECO on the final layout

# Patch set in eco/ECO_NAME/, applied only when named on the command line
ECO_NAME ?=
ECO_PATCHES = $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)/*.patch)))
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
# Everything that a patch of the set may touch is copied
ECO_COPIED := design.json rtl tb model tests/model
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(CURDIR)/$(ECO_BUILD)/synth

.PHONY: eco-patch-set

# Stop every ECO step when no patch set is named, or when the named one holds no patch
eco-patch-set:
	@if [ -z "$(ECO_NAME)" ]; then \
	  echo "eco: FAIL  no patch set given; name one with ECO_NAME=NAME to apply eco/NAME/*.patch"; exit 1; fi
	@if [ -z "$(ECO_PATCHES)" ]; then \
	  echo "eco: FAIL  patch set $(ECO_NAME) has no eco/$(ECO_NAME)/*.patch"; exit 1; fi
	@echo "eco: patch set $(ECO_NAME), $(words $(ECO_PATCHES)) patches"

$(ECO_BUILD)/sources.sha256: eco-patch-set FORCE
	$(call content_stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),$(ECO_NAME))

# Patched copy of the RTL, bench and reference model, and a design description that names it
$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.sha256
	@echo "eco: applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	mv $(ECO_SRC)/design.json $(ECO_SRC)/design.patched.json
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.patched.json --source $(ECO_SRC) --out $@

# Synthesis of the patched RTL, with the settings of the final layout's netlist
$(ECO_SYNTH_DIR)/vanth_stb.v: $(ECO_SRC)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@echo "eco: synthesis of the patched RTL"
	mkdir -p $(ECO_SYNTH_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"
