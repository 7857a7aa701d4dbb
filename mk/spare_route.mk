# Metal-only ECO: spare cells connected and routed on low metal

# Start layout, connection list and output folder
SPARE_ROUTE_DEF ?= build/final/vanth_stb.def
SPARE_ROUTE_LIST ?= build/eco/patch/connections.csv
SPARE_ROUTE_OUT ?= build/eco/final
SPARE_ROUTE_BOTTOM ?= M2
# Top layers tried in turn: the next is used only if the route fails on the one before
SPARE_ROUTE_TOPS ?= M3 M4
SPARE_ROUTE_WORK ?= build/eco/spare_route
SPARE_ROUTE_REPORTS ?= build/eco/reports
SPARE_ROUTE_LEFS = $(KIT_LEFS)
SPARE_ROUTE_SCRIPTS := eco/def_layout.py eco/spare_connect.py eco/spare_route.tcl eco/spare_splice.py \
	eco/spare_check.py eco/spare_database.tcl flow/wire_rc.tcl mk/spare_route.mk
SPARE_ROUTE_ASAP7 := $(FLOW_HOME)/platforms/asap7
SPARE_ROUTE_GDS_CELLS := $(SPARE_ROUTE_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(SPARE_ROUTE_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: spare-route

spare-route: $(SPARE_ROUTE_WORK)/database.done $(SPARE_ROUTE_WORK)/gds.done
	@echo "spare route: $(SPARE_ROUTE_OUT)/vanth_stb.{def,v,spef,odb,gds}, report $(SPARE_ROUTE_REPORTS)/spare_route.txt"

# Edit the nets from the list, then route the new nets and branches with every other net held. A
# failed route is tried again with the next top layer; a faulty list stops at the edit.
$(SPARE_ROUTE_WORK)/routed.def: $(SPARE_ROUTE_DEF) $(SPARE_ROUTE_LIST) $(SPARE_ROUTE_SCRIPTS)
	@mkdir -p $(@D) $(SPARE_ROUTE_REPORTS)
	rm -f $@ $(@D)/top_layer
	for top in $(SPARE_ROUTE_TOPS); do \
	  echo "spare route: edit and route on $(SPARE_ROUTE_BOTTOM) to $$top"; \
	  (cd eco && python3 spare_connect.py --def $(abspath $(SPARE_ROUTE_DEF)) --list $(abspath $(SPARE_ROUTE_LIST)) \
	    --lef $(SPARE_ROUTE_LEFS) --edited $(abspath $(@D))/edited.def --scratch $(abspath $(@D))/scratch.def \
	    --plan $(abspath $(@D))/plan.json --bottom $(SPARE_ROUTE_BOTTOM) --top $$top) | tee $(@D)/connect.log; \
	  if SPARE_ROUTE_THREADS=$(THREADS) SPARE_ROUTE_LEFS="$(SPARE_ROUTE_LEFS)" SPARE_ROUTE_SCRATCH=$(@D)/scratch.def \
	    SPARE_ROUTE_NETS=$(@D)/plan.nets SPARE_ROUTE_BOTTOM=$(SPARE_ROUTE_BOTTOM) SPARE_ROUTE_TOP=$$top \
	    SPARE_ROUTE_OUT=$(@D)/attempt.def SPARE_ROUTE_REPORTS=$(SPARE_ROUTE_REPORTS) \
	    $(ROUTER) -no_init -exit eco/spare_route.tcl > $(@D)/route_$$top.log 2>&1; then \
	    grep '^spare route:' $(@D)/route_$$top.log; \
	    cp $(@D)/route_$$top.log $(@D)/route.log; echo $$top > $(@D)/top_layer; mv $(@D)/attempt.def $@; break; \
	  fi; \
	  grep '^spare route:' $(@D)/route_$$top.log || tail -5 $(@D)/route_$$top.log; \
	done
	test -s $@

# Splice the routes into the edited DEF
$(SPARE_ROUTE_WORK)/spliced.def: $(SPARE_ROUTE_WORK)/routed.def
	cd eco && python3 spare_splice.py --edited $(abspath $(@D))/edited.def --routed $(abspath $<) \
	  --plan $(abspath $(@D))/plan.json --lef $(SPARE_ROUTE_LEFS) --out $(abspath $@)

# Check the result against the start and the list, and report
$(SPARE_ROUTE_REPORTS)/spare_route.txt: $(SPARE_ROUTE_WORK)/spliced.def
	cd eco && python3 spare_check.py --start $(abspath $(SPARE_ROUTE_DEF)) --final $(abspath $<) \
	  --list $(abspath $(SPARE_ROUTE_LIST)) --lef $(SPARE_ROUTE_LEFS) --bottom $(SPARE_ROUTE_BOTTOM) \
	  --top $$(cat $(abspath $(SPARE_ROUTE_WORK))/top_layer) --route-log $(abspath $(SPARE_ROUTE_WORK))/route.log \
	  --region $(abspath $(SPARE_ROUTE_WORK))/region.txt --lost $(abspath $(SPARE_ROUTE_WORK))/lost.txt \
	  --report $(abspath $@.new)
	mv $@.new $@

# Rule check around the changes, wiring check, extraction and the database for the checks
$(SPARE_ROUTE_WORK)/database.done: $(SPARE_ROUTE_REPORTS)/spare_route.txt
	@mkdir -p $(SPARE_ROUTE_OUT)
	rm -f $@ $(SPARE_ROUTE_OUT)/vanth_stb.*
	cp $(SPARE_ROUTE_WORK)/spliced.def $(SPARE_ROUTE_OUT)/vanth_stb.def
	SPARE_DB_LEFS="$(SPARE_ROUTE_LEFS)" SPARE_DB_DEF=$(SPARE_ROUTE_OUT)/vanth_stb.def SPARE_DB_OUT=$(SPARE_ROUTE_OUT) \
	  SPARE_DB_REPORTS=$(SPARE_ROUTE_REPORTS) SPARE_DB_REGION=$(SPARE_ROUTE_WORK)/region.txt \
	  SPARE_DB_LOST=$(SPARE_ROUTE_WORK)/lost.txt SPARE_DB_WIRE_RC=flow/wire_rc.tcl PLATFORM_DIR=$(SPARE_ROUTE_ASAP7) \
	  SPARE_DB_RCX_RULES=$(SPARE_ROUTE_ASAP7)/rcx_patterns.rules \
	  $(ROUTER) -no_init -exit eco/spare_database.tcl 2>&1 | tee $(SPARE_ROUTE_WORK)/database.log
	grep -q '^spare database: wiring whole' $(SPARE_ROUTE_WORK)/database.log
	test -s $(SPARE_ROUTE_OUT)/vanth_stb.odb && test -s $(SPARE_ROUTE_OUT)/vanth_stb.spef
	touch $@

# GDS streamed as the flow's final stage does, with a technology file whose LEF paths start at the DEF
$(SPARE_ROUTE_WORK)/gds.done: $(SPARE_ROUTE_WORK)/database.done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SPARE_ROUTE_ASAP7)/KLayout/asap7.lyt \
	  --output $(SPARE_ROUTE_WORK)/klayout.lyt --reference-dir $(abspath $(SPARE_ROUTE_OUT)) \
	  --lef-files $(abspath $(SPARE_ROUTE_LEFS)) --map-files
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=vanth_stb \
	  -rd in_def=$(abspath $(SPARE_ROUTE_OUT))/vanth_stb.def -rd in_files="$(SPARE_ROUTE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(abspath $(SPARE_ROUTE_OUT))/vanth_stb.gds \
	  -rd tech_file=$(abspath $(SPARE_ROUTE_WORK))/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(SPARE_ROUTE_REPORTS)/spare_route_gds.log
	test -s $(SPARE_ROUTE_OUT)/vanth_stb.gds
	touch $@
