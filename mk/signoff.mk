# Vanth-STB sign-off

SIGNOFF_CORES ?= 8
# Further options of the sign-off run, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/vanth_stb
RELEASE_OUT := build/signoff/release
# The same layout timed for the 900 MHz grade, with the same constraints at 1,111 ps. The SDC check is left
# out, because its target item holds every mode to the design's 1.0 ns target, which the 900 MHz grade
# does not aim at, and its other items read the constraint files that the 1.0 GHz sign-off has checked.
GRADE_900_OUT := build/signoff/grade_900
GRADE_900_CHECKS := parasitics,electrical,slack,corners,constrained,exceptions,clocks,power
SIGNOFF_FAILED := build/signoff/vanth_stb.failed
SIGNOFF_CHECKS := scan-shift four-state rules-report design-figures clock-report power-report check-clock-layers \
  timing-record layout-images
# Stage outputs that a sign-off run builds again from the sources
SIGNOFF_REBUILT := build/synth build/flow build/place build/final build/handoff build/handoff_work build/checks \
  build/reports build/eco

# Run each stage in a make of its own, on the same top makefile, so that it reads the outputs of the last
SIGNOFF_TOP := $(firstword $(MAKEFILE_LIST))

.PHONY: signoff release checks-all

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

# Release 4.0: build the layout from a clean build, write and check the hand-off views, sign it off with
# --record, run the project checks on it, then the release bars with nothing open, and time the layout
# for the 900 MHz grade
release:
	@echo "release: clearing $(SIGNOFF_REBUILT)"
	rm -rf $(SIGNOFF_REBUILT) $(SIGNOFF_FAILED)
	mkdir -p $(dir $(SIGNOFF_FAILED))

	@echo "release: synthesis and layout"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) synth
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) final

	@echo "release: hand-off views and their checks"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) handoff || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) -k check-views compare-models compare-releases || touch $(SIGNOFF_FAILED)

	@echo "release: sign-off run with --record on $(SIGNOFF_CORES) cores"
	signoff run signoff/vanth_stb.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_FAILED)

	@echo "release: project checks, $(SIGNOFF_CHECKS)"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) checks-all || touch $(SIGNOFF_FAILED)

	@if [ -e $(SIGNOFF_FAILED) ]; then echo "release: FAIL, see $(SIGNOFF_OUT) and the check logs above"; exit 1; fi
	@echo "release: sign-off run with the release bars on $(SIGNOFF_CORES) cores"
	signoff run signoff/vanth_stb.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)
	@echo "release: the layout at 900 MHz, $(GRADE_900_CHECKS)"
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) grade-900
	@echo "release: passed"

# Timing, clocks and power of the built layout at 1,111 ps, the 900 MHz grade, and its timing record. The
# run checks a part only, so its verdict is PARTIAL when every part passes.
.PHONY: grade-900

grade-900:
	signoff run signoff/vanth_stb.toml -D core_period_ps=1111 -D core_period_ns=1.111 --only $(GRADE_900_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(GRADE_900_OUT) 2>&1 | tee $(GRADE_900_OUT).log
	@grep -q '^SIGNOFF PARTIAL' $(GRADE_900_OUT).log || { echo "grade-900: FAIL, see $(GRADE_900_OUT)"; exit 1; }
	$(MAKE) --no-print-directory -f $(SIGNOFF_TOP) -j 4 timing-record VANTH_CORE_PERIOD_PS=1111 \
	  TIMING_LAYOUT=$(GRADE_900_OUT)/layout/final.odb TIMING_SPEF_DIR=$(GRADE_900_OUT)/parasitics
