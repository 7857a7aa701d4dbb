# Function checks of the ECO on its patched copy

ECO_BENCH_BASE := $(ECO_BUILD)/on_base

.PHONY: eco-test eco-bench-on-base

# Reference model tests and the patched bench with the RTL invariant checker
eco-test: $(ECO_SRC)/design.json
	@echo "eco-test: reference model on the patched copy"
	python3 -m pytest -q $(ECO_SRC)/tests/model
	@echo "eco-test: patched bench with the RTL invariant checker"
	tests/run_bench.sh $(ECO_BUILD)/tb $(ECO_SRC)

# The patched bench must fail on the released RTL. Its runs and bench come
# from the patched copy, the RTL and the invariant checker from the release.
eco-bench-on-base: $(ECO_SRC)/design.json
	@echo "eco-bench-on-base: patched bench on the released RTL, which must fail"
	rm -rf $(ECO_BENCH_BASE) && mkdir -p $(ECO_BENCH_BASE)/tb/cells
	cp tb/fakeregfile_64x64.v tb/stb_invariants.sv tb/stb_clock_gate_checks.sv $(ECO_BENCH_BASE)/tb/
	cp tb/cells/ICGx1_ASAP7_75t_L.v $(ECO_BENCH_BASE)/tb/cells/
	python3 -c 'import json, sys; base = json.load(open("design.json")); eco = json.load(open(sys.argv[1])); eco["files"] = base["files"]; print(json.dumps(eco, indent=2))' \
	  $(ECO_SRC)/design.json > $(ECO_BENCH_BASE)/design.json
	status=0; tests/run_bench.sh $(ECO_BUILD)/tb_on_base $(ECO_BENCH_BASE) > $(ECO_BENCH_BASE)/bench.log 2>&1 || status=$$?; \
	  grep -E '^(== |FAIL |PASS |ERROR )|passed, ' $(ECO_BENCH_BASE)/bench.log; \
	  if [ $$status -eq 0 ]; then echo "eco-bench-on-base: FAILED, the patched bench passes on the released RTL"; exit 1; fi; \
	  if ! grep -q '^FAIL ' $(ECO_BENCH_BASE)/bench.log; then echo "eco-bench-on-base: FAILED, the bench did not run"; exit 1; fi; \
	  echo "eco-bench-on-base: passed, the patched bench fails on the released RTL"
