# Vanth-STB sign-off

SIGNOFF_CORES ?= 8
# Further options of the sign-off run, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/vanth_stb
RELEASE_OUT := build/signoff/release
SIGNOFF_FAILED := build/signoff/vanth_stb.failed
SIGNOFF_CHECKS := scan-shift four-state rules-report design-figures clock-report power-report check-clock-layers
# Stage outputs that a sign-off run builds again from the sources
SIGNOFF_REBUILT := build/synth build/flow build/place build/final build/handoff build/handoff_work build/checks \
  build/reports build/eco

# Run each stage in a make of its own, on the same top makefile, so that it reads the outputs of the last
SIGNOFF_TOP := $(firstword $(MAKEFILE_LIST))

# Release 2.1: the metal-only change on release 2.0's layout, its sign-off configuration and checks
ECO_RELEASE := no_cap_forward
ECO_CONFIG := signoff/vanth_stb_$(ECO_RELEASE).toml
ECO_SIGNOFF_OUT := build/signoff/vanth_stb_$(ECO_RELEASE)
ECO_FAILED := build/signoff/vanth_stb_$(ECO_RELEASE).failed
ECO_FINAL_DIR := build/eco/final
ECO_LAYOUT_VARS := ECO_NAME=$(ECO_RELEASE) CHECK_DEF=$(ECO_FINAL_DIR)/vanth_stb.def \
  CHECK_SYNTH=build/eco/synth/vanth_stb.v CHECK_SPEF=$(ECO_FINAL_DIR)/vanth_stb.spef \
  LAYOUT_DB=$(ECO_FINAL_DIR)/vanth_stb.odb LAYOUT_DEF=$(ECO_FINAL_DIR)/vanth_stb.def \
  LAYOUT_NETLIST=$(ECO_FINAL_DIR)/vanth_stb.v LAYOUT_SPEF=$(ECO_FINAL_DIR)/vanth_stb.spef \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECK_WORK=build/eco/checks REPORT_DIR=build/eco/reports \
  HANDOFF_DB=$(ECO_FINAL_DIR)/vanth_stb.odb HANDOFF_NETLIST=$(ECO_FINAL_DIR)/vanth_stb.v \
  HANDOFF_GDS=$(ECO_FINAL_DIR)/vanth_stb.gds HANDOFF_DEF=$(ECO_FINAL_DIR)/vanth_stb.def \
  HANDOFF_SIGNOFF_CONFIG=$(ECO_CONFIG) SPARE_USE=build/eco/patch/spare_use.csv \
  CLOCK_LAYERS_DEF=$(ECO_FINAL_DIR)/vanth_stb.def
ECO_CHECKS := $(SIGNOFF_CHECKS) change-paths

.PHONY: signoff release checks-all eco-checks $(addprefix eco-,$(ECO_CHECKS) spare-map handoff check-views \
  compare-models compare-releases)

# A project check or hand-off target on the ECO layout, such as eco-scan-shift
$(addprefix eco-,$(ECO_CHECKS) spare-map handoff check-views compare-models compare-releases): eco-%:
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) $* $(ECO_LAYOUT_VARS)

eco-checks:
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) -k $(addprefix eco-,$(ECO_CHECKS))

# Every project check, on to the end when one fails
checks-all:
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) -k $(SIGNOFF_CHECKS)

# Build the layout from the sources, write the hand-off views, sign it off and run the project checks
signoff:
	@echo "signoff: clearing $(SIGNOFF_REBUILT)"
	rm -rf $(SIGNOFF_REBUILT) $(SIGNOFF_FAILED)
	mkdir -p $(dir $(SIGNOFF_FAILED))

	@echo "signoff: synthesis and layout"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) synth
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) final

# The hand-off stops on a rules violation or a bad view, and the sign-off run goes on without it, except
# for the view fault, which then fails too.
	@echo "signoff: hand-off views"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) handoff || touch $(SIGNOFF_FAILED)

# The sign-off command stands on a line of its own, because make runs a line that holds $(MAKE) under -n too.
	@echo "signoff: sign-off run on $(SIGNOFF_CORES) cores"
	signoff run signoff/vanth_stb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_FAILED)

# Run the project checks even when the sign-off run fails, so that one run reports every miss
	@echo "signoff: project checks, $(SIGNOFF_CHECKS)"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) checks-all || touch $(SIGNOFF_FAILED)

	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL, see $(SIGNOFF_OUT) and the check logs above"; exit 1; fi
	@echo "signoff: the sign-off run and the project checks passed"

# Release 2.1: rebuild release 2.0 from a clean build and stop unless its DEF is 2.0's, make the change
# in metal, sign it off with --record, run the project checks on it, then the release bars with
# nothing open
release:
	@echo "release: clearing $(SIGNOFF_REBUILT)"
	rm -rf $(SIGNOFF_REBUILT) $(ECO_FAILED)
	mkdir -p $(dir $(ECO_FAILED))

	@echo "release: release 2.0, synthesis and layout"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) synth
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) final
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-start

	@echo "release: release 2.1, $(ECO_RELEASE) in metal on release 2.0's spare cells"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-layout ECO_NAME=$(ECO_RELEASE)

	@echo "release: release 2.1, hand-off views"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-handoff || touch $(ECO_FAILED)

	@echo "release: release 2.1, sign-off run with --record on $(SIGNOFF_CORES) cores"
	signoff run $(ECO_CONFIG) --record -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || touch $(ECO_FAILED)

	@echo "release: release 2.1, project checks, $(ECO_CHECKS)"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-checks || touch $(ECO_FAILED)

	@if [ -e $(ECO_FAILED) ]; then echo "release: FAIL, see $(ECO_SIGNOFF_OUT) and the check logs above"; exit 1; fi
	@echo "release: release 2.1, sign-off run with the release bars on $(SIGNOFF_CORES) cores"
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)
	@echo "release: passed"
