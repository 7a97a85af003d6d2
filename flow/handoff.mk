# Hand-off views of both levels
# Included by the Makefile after both levels' settings.

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_MADE := $(HANDOFF)/made
RUN ?= unrecorded

HANDOFF_LEVELS := rce_tile rce_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES_rce_tile := func shift
HANDOFF_MODES_rce_top := func shift mbist
HANDOFF_TOOLS := $(shell $(PNR) --version)
HANDOFF_OPEN_TOOLS := $(shell openroad -version) $(shell sta -version)
# The committed SDCs source this file for their port budgets. The hand-off
# SDCs are written with its results and need it no more.
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Clock gates
# The gates take scan_en as their test enable, which the shift mode holds at 1.
CLOCK_GATE_CELLS := ICG*
CLOCK_GATE_TEST_PIN := SE
HANDOFF_FREE_TEST_MODES_rce_tile :=
HANDOFF_FREE_TEST_MODES_rce_top := shift

# Extraction
# ASAP7 has one set of rules, with one model, for every corner, so the three
# SPEFs of a level hold the same wires, as the sign-off's do.
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RC_MODEL_ss := 0
RC_MODEL_tt := 0
RC_MODEL_ff := 0

# Sources of each level
HANDOFF_SOURCE_rce_tile := $(TILE)
HANDOFF_SOURCE_rce_top := $(TOP_BUILD)
HANDOFF_TECH_LEF_rce_tile := $(TECH_LEF)
HANDOFF_TECH_LEF_rce_top := $(TOP_TECH_LEF)
HANDOFF_LEFS_rce_tile := $(call cell_lefs,$(TILE_VT))
HANDOFF_LEFS_rce_top := $(call cell_lefs,$(TOP_VT)) $(TILE_LEF) $(SRAM_LEFS)
HANDOFF_SDC_FILES_rce_tile := $(TILE_SDC_FILES)
HANDOFF_SDC_FILES_rce_top := $(TOP_SDC_FILES)
# The top is timed with the tile's hand-off Liberty.
handoff_libs_rce_tile = $(call corner_libs,$(corner_name_$(1)),$(TILE_VT))
handoff_libs_rce_top = $(call corner_libs,$(corner_name_$(1)),$(TOP_VT)) $(HANDOFF)/rce_tile/rce_tile_$(1).lib $(SRAM_LIBS)

# Record the commit, the tree's state and the run that made views
handoff_made = python3 flow/handoff_manifest.py made --run '$(RUN)' --folder $(HANDOFF_MADE) $(1)

# Views that the flow writes
# Copied as they are: the GDS (the top's holds the tile's), the abstracts and
# the timing views, each corner written in a session of its own.
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).stamp: $(2) FORCE
	$$(call stamp,$(2),)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@
	@$$(call handoff_made,$$@)
endef

$(eval $(call handoff_copy,$(HANDOFF)/rce_tile/rce_tile.gds,$(TILE)/8_finish.gds))
$(eval $(call handoff_copy,$(HANDOFF)/rce_top/rce_top.gds,$(TOP_BUILD)/8_finish.gds))
$(eval $(call handoff_copy,$(HANDOFF)/rce_tile/rce_tile.lef,$(TILE_ABSTRACT)))
$(eval $(call handoff_copy,$(HANDOFF)/rce_top/rce_top.lef,$(TOP_HANDOFF)/rce_top.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF)/rce_tile/rce_tile_$(corner).lib,$(call tile_lib,$(corner)))) \
  $(eval $(call handoff_copy,$(HANDOFF)/rce_top/rce_top_$(corner).lib,$(TOP_HANDOFF)/rce_top_$(corner).lib)))

# Netlists and parasitics of one level
# The netlists come from the final database, the SPEF from its DEF, one
# corner a session.
define handoff_level
$(HANDOFF_STAMPS)/$(1)_netlists.stamp: $(HANDOFF_SOURCE_$(1))/8_finish.odb FORCE
	$$(call stamp,$(HANDOFF_SOURCE_$(1))/8_finish.odb flow/handoff_netlist.tcl,$(HANDOFF_TOOLS))

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF_STAMPS)/$(1)_netlists.stamp
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	@echo "$(1) netlists: $(PNR) flow/handoff_netlist.tcl"
	@DB=$(HANDOFF_SOURCE_$(1))/8_finish.odb NETLIST=$(HANDOFF)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
	  $$(PNR_RUN) flow/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_netlists.log
	@$$(call handoff_made,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v)

$(HANDOFF_STAMPS)/$(1)_parasitics.stamp: $(HANDOFF_SOURCE_$(1))/8_finish.def $(HANDOFF_TECH_LEF_$(1)) $(HANDOFF_LEFS_$(1)) FORCE
	$$(call stamp,$(HANDOFF_SOURCE_$(1))/8_finish.def $(HANDOFF_TECH_LEF_$(1)) $(HANDOFF_LEFS_$(1)) flow/handoff_extract.tcl \
	  $(RC_RULES) $(PLATFORM_DIR)/setRC.tcl,$(HANDOFF_OPEN_TOOLS) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(RC_MODEL_$(corner))))

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_STAMPS)/$(1)_parasitics.stamp
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	@echo "$(1) parasitics at $$*: openroad flow/handoff_extract.tcl"
	@TECH_LEF=$(HANDOFF_TECH_LEF_$(1)) LEFS='$(HANDOFF_LEFS_$(1))' DEF=$(HANDOFF_SOURCE_$(1))/8_finish.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$* RC_MODEL=$$(RC_MODEL_$$*) RC_RULES=$(RC_RULES) SPEF=$$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_extract.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/$(1)_parasitics_$$*.log
	@$$(call handoff_made,$$@)

HANDOFF_SPEFS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
HANDOFF_LIBS_$(1) := $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner))))

$(HANDOFF_STAMPS)/$(1)_constraints.stamp: $(HANDOFF)/$(1)/$(1).v $$(HANDOFF_SPEFS_$(1)) $$(HANDOFF_LIBS_$(1)) FORCE
	$$(call stamp,$(HANDOFF)/$(1)/$(1).v $$(HANDOFF_SPEFS_$(1)) $$(HANDOFF_LIBS_$(1)) $(HANDOFF_TECH_LEF_$(1)) \
	  $(HANDOFF_LEFS_$(1)) $(HANDOFF_SDC_FILES_$(1)) $(SIGNOFF_SDC_HELPER) flow/handoff_sdc.tcl,$(HANDOFF_OPEN_TOOLS) $(CLOCK_GATE_CELLS) $(CLOCK_GATE_TEST_PIN) \
	  $(HANDOFF_FREE_TEST_MODES_$(1)))

HANDOFF_SDCS_$(1) := $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

$(HANDOFF_STAMPS)/$(1)_timing.stamp: $$(HANDOFF_SDCS_$(1)) $(HANDOFF)/$(1)/$(1).v $$(HANDOFF_SPEFS_$(1)) $$(HANDOFF_LIBS_$(1)) FORCE
	$$(call stamp,$$(HANDOFF_SDCS_$(1)) $(HANDOFF)/$(1)/$(1).v $$(HANDOFF_SPEFS_$(1)) $$(HANDOFF_LIBS_$(1)) \
	  flow/handoff_timing.tcl,$(HANDOFF_OPEN_TOOLS))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Constraints of one mode at one corner, and their read-back: level, mode, corner
# The mode's SDC is read on the logical netlist and the corner's parasitics,
# behind the clock tree, and written with its values. Each corner has its
# own, because the port delays count from the register nearest the mean
# clock arrival at that corner. The read-back needs no LEF and no file of
# the flow or the sign-off.
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_STAMPS)/$(1)_constraints.stamp
	@echo "$(1) constraints of $(2) at $(3): openroad flow/handoff_sdc.tcl"
	@DESIGN=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1)_$(2).sdc OUT=$$@ NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef TECH_LEF=$(HANDOFF_TECH_LEF_$(1)) LEFS='$(HANDOFF_LEFS_$(1))' \
	  LIBS='$(call handoff_libs_$(1),$(3))' CLOCK_GATE_CELLS='$(CLOCK_GATE_CELLS)' CLOCK_GATE_TEST_PIN=$(CLOCK_GATE_TEST_PIN) \
	  FREE_TEST_ENABLES=$(if $(filter $(2),$(HANDOFF_FREE_TEST_MODES_$(1))),1,0) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/$(1)_constraints_$(2)_$(3).log | sed -e '/STA-1212/d' -e '/STA-1521/d'
	@$$(call handoff_made,$$@)

$(HANDOFF)/timing/$(1)_$(2)_$(3).txt: $(HANDOFF_STAMPS)/$(1)_timing.stamp
	@mkdir -p $$(@D)
	@echo "$(1) read-back of $(2) at $(3): sta flow/handoff_timing.tcl"
	@DESIGN=$(1) MODE=$(2) CORNER=$(3) SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef LIBS='$(call handoff_libs_$(1),$(3))' RESULT=$$@ \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_timing.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).log | grep 'worst'
endef

HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(level):$(mode):$(corner):$(HANDOFF)/timing/$(level)_$(mode)_$(corner).txt)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_mode,$(level),$(mode),$(corner))))))

# Every view, as level:kind:mode:corner:path
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS), \
  $(level):gds:-:-:$(HANDOFF)/$(level)/$(level).gds \
  $(level):lef:-:-:$(HANDOFF)/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level):liberty:-:$(corner):$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
  $(level):netlist:-:-:$(HANDOFF)/$(level)/$(level).v \
  $(level):netlist_physical:-:-:$(HANDOFF)/$(level)/$(level).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level):spef:-:$(corner):$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS), \
    $(level):sdc:$(mode):$(corner):$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
view_path = $(lastword $(subst :, ,$(1)))

.PHONY: handoff handoff-views handoff-timing
handoff: handoff-views $(HANDOFF)/MANIFEST.csv handoff-timing

handoff-views: $(foreach view,$(HANDOFF_VIEWS),$(call view_path,$(view)))

$(HANDOFF)/MANIFEST.csv: $(foreach view,$(HANDOFF_VIEWS),$(call view_path,$(view)))
	python3 flow/handoff_manifest.py write --out $@ --root $(HANDOFF) --made $(HANDOFF_MADE) \
	  $(foreach view,$(HANDOFF_VIEWS),--view $(subst :, ,$(view)))

# Compare each mode and corner with the sign-off of the same layout
handoff-timing: $(foreach result,$(HANDOFF_RESULTS),$(call view_path,$(result)))
	python3 flow/handoff_compare.py --level rce_tile $(SIGNOFF_TILE)/report.json $(TILE)/8_finish.def \
	  --level rce_top $(SIGNOFF_TOP)/report.json $(TOP_BUILD)/8_finish.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(corner_name_$(corner))) \
	  $(foreach result,$(HANDOFF_RESULTS),--result $(subst :, ,$(result))) --table $(HANDOFF)/timing.txt
