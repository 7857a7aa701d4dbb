# Ordering models

RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := stb_drain_messages stb_pipeline stb_pipeline_bit_at_0

.PHONY: all $(MODELS) as_written clean

all: $(MODELS)

# generate and compile one verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "generating $@"
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "compiling $@"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# the message model checks deadlock itself, the pipeline model through its drain bound
DEADLOCK_stb_drain_messages := stuck
DEADLOCK_stb_pipeline := off
DEADLOCK_stb_pipeline_bit_at_0 := off
DEADLOCK_stb_pipeline_as_written := off

# run one verifier; an error, a deadlock or the time limit fails the target
$(MODELS): %: $(BUILD)/%
	@echo "checking $*"
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: timed out after $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then echo "$*: FAILED"; exit 1; fi; \
	  echo "$*: passed"

# the pipeline model with NO_FORWARD held at 0 and three stores, as checked for release 1.0
$(BUILD)/stb_pipeline_bit_at_0.m: stb_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/NO_FORWARD_WRITTEN: true;/NO_FORWARD_WRITTEN: false;/' -e 's/  STORES: 2;/  STORES: 3;/' $< > $@

$(BUILD)/stb_pipeline_bit_at_0.c: $(BUILD)/stb_pipeline_bit_at_0.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

# check that the pipeline model still finds the replay case with the bank rule as first written
$(BUILD)/stb_pipeline_as_written.m: stb_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/RETRIED_LOADS_READ_BANKS: false;/RETRIED_LOADS_READ_BANKS: true;/' -e 's/NO_FORWARD_WRITTEN: true;/NO_FORWARD_WRITTEN: false;/' $< > $@

$(BUILD)/stb_pipeline_as_written.c: $(BUILD)/stb_pipeline_as_written.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

as_written: $(BUILD)/stb_pipeline_as_written
	@echo "checking the bank rule as first written, which must fail"
	timeout $(TIME_LIMIT) $< > $<.log 2>&1; \
	  if grep -q 'replayed load holds the bank' $<.log; then echo "as_written: replay case found"; else echo "as_written: case NOT found"; exit 1; fi

clean:
	rm -rf $(BUILD)
