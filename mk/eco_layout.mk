# Metal-only ECO on the routed final layout, made on its spare cells

# Start from the layout that make final builds, which must be release 4.0's
ECO_START_DEF := build/final/vanth_stb.def
ECO_START_NETLIST := build/final/vanth_stb.v
ECO_START_SHA256 := ad98f72af941201af56289e1766467dcc6345b14566a1e586796977f2af87d1d
ECO_PATCHED := $(ECO_SYNTH_DIR)/vanth_stb.v
ECO_FINAL := $(ECO_BUILD)/final
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_SCRIPTS := eco/cone_patch.py eco/spare_patch.py scripts/spare_map.py scripts/spare_cells.py \
	flow/spare_cells.tcl $(SPECIFICATION) mk/eco_layout.mk

.PHONY: eco-layout eco-start

eco-layout: eco-patch-set eco-start spare-route $(ECO_FINAL)/eco_change.png
	@echo "eco: layout $(ECO_FINAL)/vanth_stb.def, reports in $(ECO_REPORTS)"

# Stop unless the start layout is release 4.0's, byte for byte
eco-start:
	@test -n "$(ECO_START_SHA256)" || { echo "eco: FAIL  no start layout named: release 4.0's SHA-256 is not yet set"; exit 1; }
	@sum=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
	  echo "eco: FAIL  $(ECO_START_DEF) has SHA-256 $$sum, not release 4.0's $(ECO_START_SHA256)"; exit 1; fi; \
	echo "eco: $(ECO_START_DEF) is release 4.0's layout ($$sum)"

# The layout is made again only when the content of an input changes
$(ECO_BUILD)/layout_inputs.sha256: eco-start $(ECO_START_DEF) $(ECO_PATCHED) FORCE
	$(call content_stamp,$(ECO_START_DEF) $(ECO_START_NETLIST) $(ECO_PATCHED) $(ECO_SCRIPTS),$(SLOW_LIBS) $(TOOL_VERSIONS))

# Spare map of the start layout
$(ECO_PATCH_DIR)/spares.csv: $(ECO_BUILD)/layout_inputs.sha256
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -python -exit scripts/spare_map.py --def $(ECO_START_DEF) --settings $(SPARE_SETTINGS) \
	  --output $@

# Spare patch: the changed functions on the spare masters, each spare chosen by its distance to its logic,
# the new registers on their neighbour's clock leaf and in its chain, proved against the patched netlist
$(ECO_PATCH_DIR)/connections.csv: $(ECO_PATCH_DIR)/spares.csv
	@mkdir -p $(ECO_REPORTS)
	rm -rf $(ECO_PATCH_DIR)/work $@ $(ECO_PATCH_DIR)/spare_use.csv
	python3 eco/spare_patch.py --layout $(ECO_START_NETLIST) --def $(ECO_START_DEF) --patched $(ECO_PATCHED) \
	  --liberty $(SLOW_LIBS) --spares $< --specification $(SPECIFICATION) --map-command '$(MAP_TO_CELLS)' \
	  --work $(ECO_PATCH_DIR)/work --connections $@.new --use $(ECO_PATCH_DIR)/spare_use.csv \
	  --report $(ECO_REPORTS)/spare_patch.txt
	mv $@.new $@

# Connection and routing of the spares on low metal, with every other wire held
SPARE_ROUTE_DEF := $(ECO_START_DEF)
SPARE_ROUTE_LIST := $(ECO_PATCH_DIR)/connections.csv
SPARE_ROUTE_OUT := $(ECO_FINAL)
SPARE_ROUTE_WORK := $(ECO_BUILD)/spare_route
SPARE_ROUTE_REPORTS := $(ECO_REPORTS)
# Held to M2 and M3, the layers that the specification gives a change
SPARE_ROUTE_TOPS := M3

# Pictures of the change: the die with the used spares and the new wire, and the areas around them
$(ECO_FINAL)/eco_change.png: $(SPARE_ROUTE_WORK)/database.done $(ECO_PATCH_DIR)/connections.csv \
	eco/eco_image.py eco/def_layout.py
	rm -f $@ $(ECO_FINAL)/eco_change_zoom.png
	python3 eco/eco_image.py --start $(ECO_START_DEF) --def $(ECO_FINAL)/vanth_stb.def --lef $(KIT_LEFS) \
	  --spares $(ECO_PATCH_DIR)/spares.csv --use $(ECO_PATCH_DIR)/spare_use.csv \
	  --title "vanth_stb metal-only change $(ECO_NAME)" --out $@ --zoom $(ECO_FINAL)/eco_change_zoom.png
