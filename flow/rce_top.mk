# Top build settings
# Included by the Makefile after the scoring tile's settings, or run beside it
# as make -f Makefile -f flow/rce_top.mk TARGET.

TOP_BUILD := $(BUILD)/rce_top
TOP_VIEWS := $(TOP_BUILD)/views

# RTL
# The design's description lists the tile's RTL too. The tile is a black box
# at the top, so its files are left out and its Liberty view stands in.
ifndef TOP_RTL
ifneq ($(wildcard designs/rce_top.json),)
TOP_RTL := $(filter-out rtl/tile/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/rce_top.json'))['files']))"))
else
TOP_RTL := rtl/top/rce_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/rce_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
endif
endif

# Cells
# As in the tile, with one exception: the reset synchronizers clear
# asynchronously, so the flop with an asynchronous reset stays allowed.
TOP_VT ?= L SL
TOP_DONT_USE := $(filter-out DFFASRHQNx1_%,$(call dont_use,$(TOP_VT)))
TOP_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TOP_TIE_LOW := TIELOx1_ASAP7_75t_L L

# Macros
# The tile's views come from its final database, which make builds first
# (TILE_DB may name a placed one for an early start). The SRAMs have one
# typical view, used at every corner.
TILE_DB ?= $(TILE)/8_finish.odb
TILE_VIEW_CORNERS := ss tt ff
corner_name_ss := SS
corner_name_tt := TT
corner_name_ff := FF
SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
TOP_TECH_LEF := $(TOP_VIEWS)/$(basename $(notdir $(TECH_LEF)))_overlap.lef
TILE_LEF := $(TOP_VIEWS)/rce_tile.lef
tile_lib = $(TOP_VIEWS)/rce_tile_$(1).lib
top_libs = $(call corner_libs,$(corner_name_$(1)),$(TOP_VT)) $(call tile_lib,$(1)) $(SRAM_LIBS)

# Constraints
# The flow times function mode, with scan_en left free as in the tile.
TOP_SDC := constraints/rce_top_func.sdc
TOP_SDC_FILES := constraints/rce_top.sdc constraints/rce_top_func.sdc constraints/rce_top_shift.sdc constraints/rce_top_mbist.sdc

TOP_SETTINGS := $(TOOL_VERSIONS) $(TOP_VT) $(TOP_DONT_USE) $(THREADS) $(SEED)
TOP_FLOW := flow/top_load.tcl flow/top_settings.tcl flow/top_notch.tcl flow/top_bumps.tcl flow/rce_top.mk $(TOP_SDC_FILES)

# Tile views
TILE_VIEW_ENV := LAYOUT_HOOKS=tools/layout_hooks.tcl VIEWS_DIR=$(TOP_VIEWS) TILE_DB=$(TILE_DB) TECH_LEF=$(TECH_LEF) \
  TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: tile-views
tile-views: $(TILE_LEF) $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_lib,$(corner)))

$(TOP_VIEWS)/tile_views.stamp: $(TILE_DB) FORCE
	$(call stamp,$(TILE_DB) flow/tile_views.tcl flow/rce_tile.tcl tools/layout_hooks.tcl $(TILE_SDC_FILES),$(TOOL_VERSIONS) $(TILE_VT))

$(TILE_LEF): $(TOP_VIEWS)/tile_views.stamp
	@mkdir -p $(TOP_VIEWS)/logs
	@echo "tile abstract: $(PNR) flow/tile_views.tcl"
	@$(TILE_VIEW_ENV) TILE_VIEW=lef $(PNR_RUN) flow/tile_views.tcl 2>&1 | tee $(TOP_VIEWS)/logs/lef.log

$(TOP_TECH_LEF): $(TILE_LEF)

# One session a corner
$(TOP_VIEWS)/rce_tile_%.lib: $(TOP_VIEWS)/tile_views.stamp
	@mkdir -p $(TOP_VIEWS)/logs
	@echo "tile timing view $*: $(PNR) flow/tile_views.tcl"
	@$(TILE_VIEW_ENV) TILE_VIEW=$* LIBS='$(call corner_libs,$(corner_name_$*),$(TILE_VT))' \
	  $(PNR_RUN) flow/tile_views.tcl 2>&1 | tee $(TOP_VIEWS)/logs/$*.log

# Synthesis
TOP_SYNTH_ENV := SYNTH_TOP=rce_top SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v SYNTH_REPORTS=$(TOP_BUILD)/reports \
  SYNTH_FILE_LIST=$(TOP_BUILD)/1_synth.f SYNTH_PARAMETERS= SYNTH_SDC=$(TOP_SDC) \
  SYNTH_LIBS='$(call top_libs,ss)' SYNTH_LEFS='$(TECH_LEF) $(call cell_lefs,$(TOP_VT))' \
  SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_TIE_HIGH='$(TOP_TIE_HIGH)' SYNTH_TIE_LOW='$(TOP_TIE_LOW)' THREADS=$(THREADS) SEED=$(SEED)

# Layout
TOP_PNR_ENV := BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports SDC=$(TOP_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TOP_VT))' \
  MACRO_LEFS='$(TILE_LEF) $(SRAM_LEFS)' SS_LIBS='$(call top_libs,ss)' FF_LIBS='$(call top_libs,ff)' \
  TT_LIBS='$(call top_libs,tt)' DONT_USE='$(TOP_DONT_USE)' THREADS=$(THREADS) SEED=$(SEED)

# Run one layout stage: script, input, log name
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(3): $(PNR) $(1)"
	@$(TOP_PNR_ENV) STAGE_INPUT=$(2) $(PNR_RUN) $(1) 2>&1 | tee $(TOP_BUILD)/logs/$(3).log
endef

TOP_VIEW_FILES := $(TILE_LEF) $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_lib,$(corner)))

.PHONY: top synth-top floorplan-top pdn-top scan-top place-top check-top image-top ir-top clean-top
top: place-top finish-top top-views
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
scan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/5_place.odb check-top image-top

$(TOP_BUILD)/1_synth.stamp: $(call tile_lib,ss) FORCE
	$(call stamp,$(TOP_RTL) $(call tile_lib,ss) tools/synth.tcl tools/tools.mk flow/rce_top.mk $(TOP_SDC_FILES),$(TOP_SETTINGS) $(SYNTH_EFFORT))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/1_synth.f
	@echo "1_synth: $(SYNTH_RUN)"
	@$(TOP_SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_VIEW_FILES) FORCE
	$(call stamp,$< $(TOP_VIEW_FILES) flow/top_floorplan.tcl $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call top_stage,flow/top_floorplan.tcl,$(TOP_BUILD)/1_synth.v,2_floorplan)

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/top_pdn.tcl flow/top_grid.tcl $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_stage,flow/top_pdn.tcl,$(TOP_BUILD)/2_floorplan.odb,3_pdn)

$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/top_scan_swap.tcl flow/scan_cells.tcl $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(call top_stage,flow/top_scan_swap.tcl,$(TOP_BUILD)/3_pdn.odb,4_scan)

$(TOP_BUILD)/5_1_stitch.stamp: $(TOP_BUILD)/4_scan.odb FORCE
	$(call stamp,$< flow/top_scan_stitch.tcl flow/scan_cells.tcl $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/5_1_stitch.odb: $(TOP_BUILD)/5_1_stitch.stamp
	$(call top_stage,flow/top_scan_stitch.tcl,$(TOP_BUILD)/4_scan.odb,5_1_stitch)

$(TOP_BUILD)/5_place.stamp: $(TOP_BUILD)/5_1_stitch.odb FORCE
	$(call stamp,$< flow/top_place.tcl $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.stamp
	$(call top_stage,flow/top_place.tcl,$(TOP_BUILD)/5_1_stitch.odb,5_place)

# Outline check on the placed DEF
check-top: $(TOP_BUILD)/5_place.odb
	python3 flow/top_check_outline.py $(foreach lef,$(TILE_LEF) $(SRAM_LEFS) $(call cell_lefs,$(TOP_VT)),--lef $(lef)) \
	  --def $(TOP_BUILD)/5_place.def

# Static IR drop of the placed top, at the typical corner
ir-top: $(TOP_BUILD)/5_place.odb
	$(call top_stage,flow/top_ir.tcl,$(TOP_BUILD)/5_place.odb,ir)

# Picture of the placed top
image-top: $(TOP_BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/5_place.def TECH_LEF=$(TOP_TECH_LEF) \
	  LEFS='$(call cell_lefs,$(TOP_VT)) $(TILE_LEF) $(SRAM_LEFS)' IMAGE=$(TOP_BUILD)/reports/5_place.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl

# Back end
# The stages after placement keep the tiles aside whenever they legalize or
# fill, as placement does.
TOP_STAGE_REPORT := flow/top_stage_report.tcl
TOP_HOOKS := tools/layout_hooks.tcl
TOP_PNR_ENV += LAYOUT_HOOKS=$(TOP_HOOKS)
TOP_MACRO_LEFS := $(TILE_LEF) $(SRAM_LEFS)
TOP_GDS_CELLS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The tile's layout is read as its own flow last wrote it, and not made here.
TILE_GDS := $(TILE)/8_finish.gds
# The kit's SRAMs have no layout, only LEF and Liberty, so they stay empty
# cells in the GDS: black boxes of their LEF's size.
TOP_GDS_EMPTY := fakeram.*

.PHONY: cts-top route-top eco-top finish-top check-top-final
cts-top: $(TOP_BUILD)/6_cts.odb
route-top: $(TOP_BUILD)/7_route.odb
eco-top: $(TOP_BUILD)/7_1_eco.odb
finish-top: $(TOP_BUILD)/8_finish.gds check-top-final

$(TOP_BUILD)/6_cts.stamp: $(TOP_BUILD)/5_place.odb FORCE
	$(call stamp,$< flow/top_cts.tcl $(TOP_STAGE_REPORT) $(TOP_HOOKS) $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	$(call top_stage,flow/top_cts.tcl,$(TOP_BUILD)/5_place.odb,6_cts)

$(TOP_BUILD)/7_route.stamp: $(TOP_BUILD)/6_cts.odb FORCE
	$(call stamp,$< flow/top_route.tcl flow/congestion_map.py $(TOP_STAGE_REPORT) $(TOP_HOOKS) $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.stamp
	$(call top_stage,flow/top_route.tcl,$(TOP_BUILD)/6_cts.odb,7_route)

# Repair on the extracted wires, and route the changed nets again
$(TOP_BUILD)/7_1_eco.stamp: $(TOP_BUILD)/7_route.odb FORCE
	$(call stamp,$< flow/top_eco.tcl flow/eco_figures.tcl $(TOP_STAGE_REPORT) $(TOP_HOOKS) $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/7_1_eco.odb: $(TOP_BUILD)/7_1_eco.stamp
	$(call top_stage,flow/top_eco.tcl,$(TOP_BUILD)/7_route.odb,7_1_eco)

$(TOP_BUILD)/7_1_eco.def: $(TOP_BUILD)/7_1_eco.odb

$(TOP_BUILD)/8_finish.stamp: $(TOP_BUILD)/7_1_eco.odb FORCE
	$(call stamp,$< flow/top_finish.tcl $(TOP_STAGE_REPORT) $(TOP_HOOKS) $(TOP_FLOW),$(TOP_SETTINGS))

$(TOP_BUILD)/8_finish.odb: $(TOP_BUILD)/8_finish.stamp
	$(call top_stage,flow/top_finish.tcl,$(TOP_BUILD)/7_1_eco.odb,8_finish)

$(TOP_BUILD)/8_finish.def $(TOP_BUILD)/8_finish.v $(TOP_BUILD)/8_finish.spef: $(TOP_BUILD)/8_finish.odb

# Stream the final DEF with the cells' and the tile's layouts
# The technology file names its LEFs relative to the DEF's folder, or KLayout
# drops the vias with no more than a warning.
$(TOP_BUILD)/8_finish_gds.stamp: $(TOP_BUILD)/8_finish.odb FORCE
	$(call stamp,$(TOP_BUILD)/8_finish.def flow/top_gds.py $(wildcard $(TILE_GDS)) $(TOP_GDS_CELLS) $(TOP_TECH_LEF) $(TOP_MACRO_LEFS),$(TOP_GDS_EMPTY))

$(TOP_BUILD)/8_finish.gds: $(TOP_BUILD)/8_finish_gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(call cell_lefs,$(TOP_VT)) $(TOP_MACRO_LEFS) \
	  --reference-dir $(TOP_BUILD)
	klayout -zz -rd tech=$(TOP_BUILD)/klayout.lyt -rd def_file=$(TOP_BUILD)/8_finish.def \
	  -rd gds='$(TOP_GDS_CELLS) $(wildcard $(TILE_GDS))' -rd empty='$(TOP_GDS_EMPTY)' -rd out=$@ \
	  -r flow/top_gds.py 2>&1 | tee $(TOP_BUILD)/logs/8_finish_gds.log

# Outline check on the final DEF
check-top-final: $(TOP_BUILD)/8_finish.odb
	python3 flow/top_check_outline.py $(foreach lef,$(TOP_MACRO_LEFS) $(call cell_lefs,$(TOP_VT)),--lef $(lef)) \
	  --def $(TOP_BUILD)/8_finish.def

clean-top:
	rm -rf $(TOP_BUILD)

# Hand-off views of the routed top
# The abstract, with the bumps as its supply pins, and a timing view for
# each corner written in a session of its own, from the function mode's
# constraints without driving cells.
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_ENV := LAYOUT_HOOKS=$(TOP_HOOKS) VIEWS_DIR=$(TOP_HANDOFF) TOP_DB=$(TOP_BUILD)/8_finish.odb \
  TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TOP_VT))' MACRO_LEFS='$(TILE_LEF) $(SRAM_LEFS)' \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: top-views
top-views: $(TOP_HANDOFF)/rce_top.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TOP_HANDOFF)/rce_top_$(corner).lib)

$(TOP_HANDOFF)/views.stamp: $(TOP_BUILD)/8_finish.odb FORCE
	$(call stamp,$(TOP_BUILD)/8_finish.odb flow/top_views.tcl flow/top_settings.tcl flow/top_bumps.tcl $(TOP_HOOKS) \
	  $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOOL_VERSIONS) $(TOP_VT))

$(TOP_HANDOFF)/rce_top.lef: $(TOP_HANDOFF)/views.stamp
	@echo "top abstract: $(PNR) flow/top_views.tcl"
	@$(TOP_HANDOFF_ENV) TOP_VIEW=lef $(PNR_RUN) flow/top_views.tcl 2>&1 | tee $(TOP_HANDOFF)/lef.log

$(TOP_HANDOFF)/rce_top_%.lib: $(TOP_HANDOFF)/views.stamp
	@echo "top timing view $*: $(PNR) flow/top_views.tcl"
	@$(TOP_HANDOFF_ENV) TOP_VIEW=$* LIBS='$(call top_libs,$*)' $(PNR_RUN) flow/top_views.tcl 2>&1 | tee $(TOP_HANDOFF)/$*.log
