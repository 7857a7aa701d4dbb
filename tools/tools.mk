# Tools and their options

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
export OPENROAD_EXE := $(ROUTER)
SIMULATOR := poppy
EQUIVALENCE := eqcheck
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Slow-corner Liberty: LVT first, which sets the units, then SLVT, the macro last
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(EQUIVALENCE) --version)

# Synthesis: netlist, stages for the equivalence check, cell counts
synthesize = SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_RTL="$(RTL_FILES)" \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Simulator: four-state runs, with the file list, top and seed added by the caller
simulate = $(SIMULATOR) sim

# Equivalence: reference from the RTL without the scan outputs, then the job. It runs in the real folder,
# with its inputs one folder below, because the checker refuses paths through a link.
EQUIVALENCE_DIR = $(realpath build)/eqcheck/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
# Drop the tap, fill and decap cells of a layout, which have no Liberty
EQUIVALENCE_IGNORED := 'TAPCELL*' 'FILLER*' 'DECAP*'
prove_equal = mkdir -p $(EQUIVALENCE_DIR)/in && \
	$(SYNTHESIS) ref --top vanth_stb $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	--findings $(EQUIVALENCE_DIR)/in/reference.found -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) && \
	python3 tools/eqcheck_job.py --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	--findings $(EQUIVALENCE_DIR)/in/reference.found --work $(EQUIVALENCE_DIR) --threads $(THREADS) \
	--budget 1800 --ignore $(EQUIVALENCE_IGNORED) --libs $(SLOW_LIBS) && \
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml

# Synthesis of one small module onto a Liberty of a few cells, for the spare patch of a metal-only ECO.
# The caller fills in {top}, {lib}, {out} and {source}.
MAP_TO_CELLS = $(SYNTHESIS) --top {top} --lib {lib} -o {out} {source} > {out}.log 2>&1
