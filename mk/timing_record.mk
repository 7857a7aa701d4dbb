# Timing record of a routed layout

# Sign-off's own layout and parasitics, at the period of VANTH_CORE_PERIOD_PS
TIMING_LAYOUT ?= build/signoff/vanth_stb/layout/final.odb
TIMING_SPEF_DIR ?= build/signoff/vanth_stb/parasitics
TIMING_WORK = $(CHECK_WORK)/timing_record_$(VANTH_CORE_PERIOD_PS)
TIMING_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(TIMING_WORK)/$(mode)_$(corner).txt))

# Time in OpenROAD rather than the router, because sign-off writes its layout with OpenROAD and each of
# the two reads only a database of its own schema. For a layout that the router wrote, set
# TIMING_SESSION='$(clock_session)'. One thread a session, so make -j4 uses four cores.
TIMING_SESSION ?= $(OPENROAD) -no_init -no_splash -threads 1 -exit

.PHONY: timing-record

timing-record: $(TIMING_SESSIONS)
	python3 scripts/timing_record.py --work $(TIMING_WORK) --period $(VANTH_CORE_PERIOD_PS) \
	  --corners $(CHECK_CORNERS) --layout $(TIMING_LAYOUT) --spef-dir $(TIMING_SPEF_DIR) \
	  --report $(REPORT_DIR)/timing_record_$(VANTH_CORE_PERIOD_PS).txt \
	  --paths $(REPORT_DIR)/worst_paths_$(VANTH_CORE_PERIOD_PS).tsv

# Open the clock gates in the libraries as sign-off does, because the timer otherwise drops every register
# behind a gate in shift mode
$(TIMING_WORK)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	TIMING_RECORD_MODE=$(call session_field,1,$*) TIMING_RECORD_CORNER=$(call session_field,2,$*) \
	  TIMING_RECORD_LIBS="$$(python3 scripts/handoff_liberty.py --folder $(TIMING_WORK)/liberty_$* \
	    $(call corner_libs,$(call session_field,2,$*)))" TIMING_RECORD_LAYOUT=$(TIMING_LAYOUT) \
	  TIMING_RECORD_SPEF=$(TIMING_SPEF_DIR)/$(call session_field,2,$*).spef \
	  TIMING_RECORD_SDC=$(if $(filter shift,$(call session_field,1,$*)),$(SHIFT_SDC),$(FUNC_SDC)) \
	  TIMING_RECORD_OUTPUT=$@ $(TIMING_SESSION) scripts/timing_record.tcl > $(TIMING_WORK)/$*.log 2>&1 \
	  || { tail -3 $(TIMING_WORK)/$*.log; exit 1; }
	@grep '^timing record' $(TIMING_WORK)/$*.log
