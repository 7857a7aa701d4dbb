# Vanth-STB

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# The core clock's period in ps, which the constraints read: 1000 for the 1.0 GHz grade of release 4.0. The
# sign-off configuration sets the same value for its own timer runs.
VANTH_CORE_PERIOD_PS ?= 1000
export VANTH_CORE_PERIOD_PS

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
# Absolute paths, because the layout flow runs in its own folder
FUNC_SDC := $(CURDIR)/constraints/vanth_stb_func.sdc
SHIFT_SDC := $(CURDIR)/constraints/vanth_stb_shift.sdc
SYNTH_DIR := $(CURDIR)/build/synth
NETLIST ?= $(SYNTH_DIR)/vanth_stb.v
PLACED_DEF ?= build/place/vanth_stb.def

include tools/tools.mk
-include flow/flow.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/eco_bench.mk
-include mk/eco_layout.mk
-include mk/spare_route.mk
-include mk/signoff.mk
-include mk/timing_record.mk

.PHONY: synth equiv early model ci test bench-64 bench-64-probe FORCE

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
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(SLOW_LIBS) period $(VANTH_CORE_PERIOD_PS))

$(SYNTH_DIR)/vanth_stb.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(RTL_FILES) -> $@"
	@$(synthesize)

# Equivalence of a netlist with the RTL
equiv: $(NETLIST) $(SYNTH_DIR)/vanth_stb.v
	@echo "equiv: $(NETLIST) against the RTL"
	@$(prove_equal)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/vanth_stb.toml --early $(PLACED_DEF) --out build/signoff/early

# Ordering models, outside CI
model:
	$(MAKE) -C model/murphi all

# Reference model tests and the bench on the RTL, at the default size and at 64 line entries, the largest
# allowed, where the line count needs its seventh bit. The sized build is quick (-O0), as its runs are short.
test:
	python3 -m pytest -q tests/model
	tests/run_bench.sh build/tb
	$(MAKE) bench-64

bench-64:
	BENCH_LINE_ENTRIES=64 BENCH_OPTIMIZE=-O0 tests/run_bench.sh build/tb64

# A top-level line count one bit short, planted in a copy: the bench at 64 entries must fail on it
bench-64-probe:
	tests/sized_bench_probe.sh build/sized_bench_probe

# Continuous integration: function checks, the flow through placement, equivalence and early sign-off.
# The last line counts the steps above, so keep it in step with them.
CI_CORES ?= 8
ci:
	@echo "ci: reference model"
	python3 -m pytest -q tests/model
	@echo "ci: sign-off function checks"
	signoff run signoff/vanth_stb.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_function
	@echo "ci: bench with the RTL invariant and clock gate checkers"
	tests/run_bench.sh build/tb
	@echo "ci: bench at 64 line entries"
	$(MAKE) bench-64
	@echo "ci: planted line count fault at 64 line entries"
	$(MAKE) bench-64-probe
	@echo "ci: synthesis"
	$(MAKE) synth THREADS=$(CI_CORES)
	@echo "ci: placement"
	$(MAKE) place
	@echo "ci: floorplan check"
	$(MAKE) check-floorplan
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) equiv NETLIST=$(CURDIR)/build/place/vanth_stb.v THREADS=$(CI_CORES)
	@echo "ci: early sign-off on the placed layout"
	$(MAKE) early
	@echo "ci: 10 passed, 0 failed"
