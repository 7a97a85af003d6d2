# Scoring tile build settings

TILE := $(BUILD)/rce_tile

# RTL, as the design's description lists it
ifndef TILE_RTL
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rce_tile.json'))['files']))")
endif
# The band width comes from the package; BAND_WIDTH=N on make's command
# line overrides it for a trial synthesis only.
TILE_PARAMETERS := $(if $(BAND_WIDTH),BAND_WIDTH=$(BAND_WIDTH))

# Cells
# LVT carries the flops and most logic. SLVT serves the recursion, up to the
# specification's cap of 25% of the cells.
TILE_VT ?= L SL
TILE_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TILE_TIE_LOW := TIELOx1_ASAP7_75t_L L

# Constraints
# The flow times function mode, with scan_en left free.
TILE_SDC := constraints/rce_tile_func.sdc
TILE_SDC_FILES := constraints/rce_tile.sdc constraints/rce_tile_func.sdc constraints/rce_tile_shift.sdc

# Back end
TILE_GDS_CELLS = $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_ABSTRACT := $(TILE)/views/rce_tile.lef

.PHONY: cts-tile route-tile eco-tile finish-tile
tile: finish-tile
cts-tile: $(TILE)/6_cts.odb
route-tile: $(TILE)/7_route.odb
eco-tile: $(TILE)/7_1_eco.odb
finish-tile: $(TILE)/8_finish.gds $(TILE_ABSTRACT)

$(TILE)/6_cts.stamp: $(TILE)/5_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/stage_report.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/6_cts.odb: $(TILE)/6_cts.stamp
	$(call tile_stage,flow/cts.tcl,$(TILE)/5_place.odb,6_cts)

$(TILE)/7_route.stamp: $(TILE)/6_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/stage_report.tcl tools/layout_hooks.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/7_route.odb: $(TILE)/7_route.stamp
	$(call tile_stage,flow/route.tcl,$(TILE)/6_cts.odb,7_route)

# Repair on the extracted wires, and route the changed nets again
$(TILE)/7_1_eco.stamp: $(TILE)/7_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_figures.tcl flow/stage_report.tcl tools/layout_hooks.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/7_1_eco.odb: $(TILE)/7_1_eco.stamp
	$(call tile_stage,flow/eco.tcl,$(TILE)/7_route.odb,7_1_eco)

$(TILE)/7_1_eco.def: $(TILE)/7_1_eco.odb

$(TILE)/8_finish.stamp: $(TILE)/7_1_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/stage_report.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/8_finish.odb: $(TILE)/8_finish.stamp
	$(call tile_stage,flow/finish.tcl,$(TILE)/7_1_eco.odb,8_finish)

$(TILE)/8_finish.def $(TILE)/8_finish.v $(TILE)/8_finish.spef: $(TILE)/8_finish.odb

# Stream the final DEF with the cells' layouts
# The technology file names its LEFs relative to the DEF's folder, or KLayout
# drops the vias with no more than a warning.
$(TILE)/8_finish.gds: $(TILE)/8_finish.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TECH_LEF) $(call cell_lefs,$(TILE_VT)) --reference-dir $(TILE)
	klayout -zz -rd design_name=rce_tile -rd in_def=$(TILE)/8_finish.def -rd in_files='$(TILE_GDS_CELLS)' \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/8_finish_gds.log

# Abstract of the final tile, made as the top's views are
$(TILE_ABSTRACT): $(TILE)/8_finish.odb flow/tile_views.tcl
	LAYOUT_HOOKS=tools/layout_hooks.tcl VIEWS_DIR=$(TILE)/views TILE_DB=$< TILE_VIEW=lef TECH_LEF=$(TECH_LEF) TILE_SDC=$(TILE_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/tile_views.tcl 2>&1 | tee $(TILE)/logs/8_finish_lef.log
