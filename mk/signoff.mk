# Vanth-STB sign-off

SIGNOFF_CORES ?= 8
# Further options of the ECO's sign-off run, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/vanth_stb
ECO_SIGNOFF_OUT := build/signoff/vanth_stb_no_forward
RELEASE_OUT := build/signoff/release
SIGNOFF_FAILED := build/signoff/vanth_stb.failed
SIGNOFF_CHECKS := scan-shift four-state rules-report design-figures clock-report power-report
# Stage outputs that a sign-off run builds again from the sources
SIGNOFF_REBUILT := build/synth build/flow build/place build/final build/handoff build/handoff_work build/eco

# Run each stage in a make of its own, on the same top makefile, so that it reads the outputs of the last
SIGNOFF_TOP := $(firstword $(MAKEFILE_LIST))

# Project checks and hand-off on the ECO layout, its netlists and its sign-off run
ECO_FINAL := build/eco/final
ECO_LAYOUT_VARS := CHECK_DEF=$(ECO_FINAL)/vanth_stb.def CHECK_SYNTH=build/eco/synth/vanth_stb.v \
  CHECK_SPEF=$(ECO_FINAL)/vanth_stb.spef LAYOUT_DB=$(ECO_FINAL)/vanth_stb.odb \
  LAYOUT_DEF=$(ECO_FINAL)/vanth_stb.def LAYOUT_NETLIST=$(ECO_FINAL)/vanth_stb.v \
  LAYOUT_SPEF=$(ECO_FINAL)/vanth_stb.spef FINAL_OUT=$(CURDIR)/$(ECO_FINAL) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECK_WORK=build/eco/checks REPORT_DIR=build/eco/reports \
  HANDOFF_DB=$(ECO_FINAL)/vanth_stb.odb HANDOFF_NETLIST=$(ECO_FINAL)/vanth_stb.v \
  HANDOFF_GDS=$(ECO_FINAL)/vanth_stb.gds HANDOFF_DEF=$(ECO_FINAL)/vanth_stb.def
ECO_CHECKS := $(SIGNOFF_CHECKS) check-clock-layers

.PHONY: signoff release eco-checks $(addprefix eco-,$(ECO_CHECKS) handoff check-views compare-models)

# A project check or hand-off target on the ECO layout, such as eco-scan-shift
$(addprefix eco-,$(ECO_CHECKS) handoff check-views compare-models): eco-%:
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) $* $(ECO_LAYOUT_VARS)

eco-checks:
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) -k $(addprefix eco-,$(ECO_CHECKS))

# Rebuild release 1.0 and sign it off, apply the ECO, then sign off the ECO layout and run the project
# checks on it
signoff:
	@echo "signoff: clearing $(SIGNOFF_REBUILT)"
	rm -rf $(SIGNOFF_REBUILT) $(SIGNOFF_FAILED)
	mkdir -p $(dir $(SIGNOFF_FAILED))

	@echo "signoff: release 1.0, synthesis and layout"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) synth
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) final

# The hand-off stops on a rules violation or a bad view, and the sign-off run goes on without it, except
# for the view fault, which then fails too.
	@echo "signoff: release 1.0, hand-off views"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) handoff || touch $(SIGNOFF_FAILED)

# The sign-off command stands on a line of its own, because make runs a line that holds $(MAKE) under -n too.
	@echo "signoff: release 1.0, sign-off run on $(SIGNOFF_CORES) cores"
	signoff run signoff/vanth_stb.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_FAILED)

	@echo "signoff: ECO $(ECO_NAME) on the release 1.0 layout"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-layout

	@echo "signoff: ECO hand-off views"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-handoff || touch $(SIGNOFF_FAILED)

# Run the project checks even when a sign-off run fails, so that one run reports every miss
	@echo "signoff: project checks on the ECO layout, $(ECO_CHECKS)"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) eco-checks || touch $(SIGNOFF_FAILED)

	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL, see $(SIGNOFF_OUT), $(ECO_SIGNOFF_OUT) and the check logs above"; exit 1; fi
	@echo "signoff: both sign-off runs and the project checks passed"

# Release: the whole sign-off from a clean build, then the release bars on the ECO layout, with
# nothing open
release: signoff
	@echo "release: passed"
