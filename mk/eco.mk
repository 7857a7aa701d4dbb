# Functional ECO on the released layout

ECO_NAME := no_forward
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
# Everything that a patch of the set may touch is copied
ECO_COPIED := design.json rtl tb model tests/model
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(CURDIR)/$(ECO_BUILD)/synth

.PHONY: eco-sources eco-synth

# Patched copy of the RTL, bench and reference model, and a design description that names it
eco-sources: $(ECO_SRC)/design.json

$(ECO_BUILD)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.sha256
	@echo "eco: applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	mv $(ECO_SRC)/design.json $(ECO_SRC)/design.patched.json
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.patched.json --source $(ECO_SRC) --out $@

# Synthesis of the patched RTL, with the settings of the released netlist
eco-synth: $(ECO_SYNTH_DIR)/vanth_stb.v

$(ECO_SYNTH_DIR)/vanth_stb.v: $(ECO_SRC)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@echo "eco: synthesis of the patched RTL"
	mkdir -p $(ECO_SYNTH_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"

# Released layout that the ECO starts from: the final DEF of release 1.0 (run 14), which make must
# rebuild exactly from the released RTL and scripts
BASE_DEF := build/final/vanth_stb.def
BASE_DEF_SHA256 := bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb

.PHONY: check-base

check-base:
	@test -s $(BASE_DEF) || { echo "check-base: FAIL  $(BASE_DEF) is missing"; exit 1; }
	@sum=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(BASE_DEF_SHA256)" ]; then \
	  echo "check-base: PASS  $(BASE_DEF) equals the release 1.0 layout ($$sum)"; \
	else \
	  echo "check-base: FAIL  $(BASE_DEF) has SHA-256 $$sum, release 1.0 has $(BASE_DEF_SHA256)"; exit 1; \
	fi
