# Chapala-RCE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build
THREADS ?= 8
SEED ?= 1

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_NAME_L := LVT
VT_NAME_R := RVT
VT_NAME_SL := SLVT
corner_libs = $(filter-out %FAKE.lib,$(foreach vt,$(2),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(VT_NAME_$(vt))_$(1)_nldm_*.lib*))))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, and flops and latches off LVT, are kept out.
# The small cells stay out as in the kit's own flow, to ease routing.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
           $(foreach vt,$(filter-out L,$(1)),DFF*_$(vt) DHL*_$(vt) DLL*_$(vt))

# Stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns only on a change of content.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Scoring tile
include flow/rce_tile.mk
TILE_DONT_USE := $(call dont_use,$(TILE_VT))
TILE_SETTINGS := $(TOOL_VERSIONS) $(TILE_VT) $(TILE_DONT_USE) $(THREADS) $(SEED)
TILE_FLOW := flow/load.tcl flow/rce_tile.tcl flow/rce_tile.mk $(TILE_SDC_FILES)

TILE_SYNTH_ENV := SYNTH_TOP=rce_tile SYNTH_NETLIST=$(TILE)/1_synth.v SYNTH_REPORTS=$(TILE)/reports \
  SYNTH_FILE_LIST=$(TILE)/1_synth.f SYNTH_PARAMETERS='$(TILE_PARAMETERS)' SYNTH_SDC=$(TILE_SDC) \
  SYNTH_LIBS='$(call corner_libs,SS,$(TILE_VT))' SYNTH_LEFS='$(TECH_LEF) $(call cell_lefs,$(TILE_VT))' \
  SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(TILE_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_TIE_HIGH='$(TILE_TIE_HIGH)' SYNTH_TIE_LOW='$(TILE_TIE_LOW)' THREADS=$(THREADS) SEED=$(SEED)

TILE_PNR_ENV := DESIGN=rce_tile BUILD_DIR=$(TILE) REPORT_DIR=$(TILE)/reports SDC=$(TILE_SDC) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TILE_VT))' \
  SS_LIBS='$(call corner_libs,SS,$(TILE_VT))' FF_LIBS='$(call corner_libs,FF,$(TILE_VT))' \
  DONT_USE='$(TILE_DONT_USE)' THREADS=$(THREADS) SEED=$(SEED)

# Run one layout stage: script, input, log name
define tile_stage
	@mkdir -p $(TILE)/logs
	@echo "$(3): $(PNR) $(1)"
	@$(TILE_PNR_ENV) STAGE_INPUT=$(2) $(PNR_RUN) $(1) 2>&1 | tee $(TILE)/logs/$(3).log
endef

.PHONY: tile synth-tile floorplan-tile pdn-tile scan-tile place-tile clean-tile
tile: place-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile: $(TILE)/3_pdn.odb
scan-tile: $(TILE)/4_scan.odb
place-tile: $(TILE)/5_place.odb

$(TILE)/1_synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) tools/synth.tcl tools/tools.mk flow/rce_tile.mk $(TILE_SDC_FILES),$(TILE_SETTINGS) $(TILE_PARAMETERS) $(SYNTH_EFFORT))

$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	@mkdir -p $(TILE)/logs
	@printf '%s\n' $(TILE_RTL) > $(TILE)/1_synth.f
	@echo "1_synth: $(SYNTH_RUN)"
	@$(TILE_SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(TILE)/logs/1_synth.log

$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v FORCE
	$(call stamp,$< flow/tile_floorplan.tcl flow/scan_cells.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(call tile_stage,flow/tile_floorplan.tcl,$(TILE)/1_synth.v,2_floorplan)

$(TILE)/3_pdn.stamp: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$< flow/tile_pdn.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/3_pdn.odb: $(TILE)/3_pdn.stamp
	$(call tile_stage,flow/tile_pdn.tcl,$(TILE)/2_floorplan.odb,3_pdn)

$(TILE)/4_scan.stamp: $(TILE)/3_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/scan_cells.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/4_scan.odb: $(TILE)/4_scan.stamp
	$(call tile_stage,flow/scan_swap.tcl,$(TILE)/3_pdn.odb,4_scan)

$(TILE)/5_1_global.stamp: $(TILE)/4_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/5_1_global.odb: $(TILE)/5_1_global.stamp
	$(call tile_stage,flow/global_place.tcl,$(TILE)/4_scan.odb,5_1_global)

$(TILE)/5_2_stitch.stamp: $(TILE)/5_1_global.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/scan_cells.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/5_2_stitch.odb: $(TILE)/5_2_stitch.stamp
	$(call tile_stage,flow/scan_stitch.tcl,$(TILE)/5_1_global.odb,5_2_stitch)

$(TILE)/5_place.stamp: $(TILE)/5_2_stitch.odb FORCE
	$(call stamp,$< flow/place.tcl flow/place_report.tcl $(TILE_FLOW),$(TILE_SETTINGS))

$(TILE)/5_place.odb: $(TILE)/5_place.stamp
	$(call tile_stage,flow/place.tcl,$(TILE)/5_2_stitch.odb,5_place)

clean-tile:
	rm -rf $(TILE)

# Top level
include flow/rce_top.mk

# Continuous integration
# ci runs every step to its end, so that one failure hides no other, and
# closes on a count of the steps. The top is checked on its synthesized
# netlist, and on its routed DEF, or else its placed one, where one has been
# built.
CI := $(BUILD)/ci
TOP_DIR := $(or $(TOP_BUILD),$(BUILD)/rce_top)
TOP_PLACED_DEF := $(wildcard $(TOP_DIR)/5_place.def)
TOP_DEF := $(or $(wildcard $(TOP_DIR)/8_finish.def),$(TOP_PLACED_DEF))
TOP_LAST = $(basename $(TOP_DEF))
TILE_STAGE_LOGS := $(foreach stage,2_floorplan 3_pdn 4_scan 5_1_global 5_2_stitch 5_place,$(TILE)/logs/$(stage).log)
TILE_CHECK_LEFS := $(addprefix --lef ,$(TECH_LEF) $(call cell_lefs,$(TILE_VT)))
TOP_CHECK_LEFS := $(addprefix --lef ,$(TECH_LEF) $(call cell_lefs,$(sort $(TILE_VT) $(TOP_VT))) $(TILE_LEF) $(SRAM_LEFS))
CI_STEPS := ci-tile-function ci-top-function ci-place-tile ci-tile-logs ci-tile-equiv ci-tile-early ci-top-early \
  ci-tile-floorplan ci-tile-scan $(if $(TOP_DEF),ci-top-floorplan ci-top-scan ci-top-shift ci-xcheck-netlist) \
  ci-tile-shift ci-xcheck-rtl ci-tile-clock $(if $(wildcard $(TOP_DIR)/reports/ir.txt $(BUILD)/signoff/rce_top/ir/VDD.voltage.csv),ci-ir-placements) ci-slvt ci-selftest

.PHONY: ci $(CI_STEPS)
ci:
	@echo "ci: steps $(CI_STEPS)"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Function of each level, with the mutants once the bench passes
ci-tile-function:
	signoff run signoff/rce_tile.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI)/tile-function

ci-top-function:
	signoff run signoff/rce_top.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI)/top-function

# Tile layout through placement
ci-place-tile: $(TILE)/5_place.odb

ci-tile-logs: $(TILE)/5_place.odb
	python3 checks/flow_logs.py --messages tools/flow_messages.txt $(TILE_STAGE_LOGS)

ci-tile-equiv: $(TILE)/5_place.odb
	EQUIV_TOP=rce_tile EQUIV_NETLIST=$(TILE)/5_place.v EQUIV_DIR=$(CI)/tile-equiv EQUIV_RTL='$(TILE_RTL)' \
	  EQUIV_PARAMETERS='$(TILE_PARAMETERS)' EQUIV_LIBS='$(call corner_libs,SS,$(TILE_VT))' \
	  EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out THREADS=$(THREADS) $(EQUIV_RUN)

# Constraints and taps before routing
ci-tile-early: $(TILE)/5_place.odb
	signoff run signoff/rce_tile.toml -j $(THREADS) --early $(TILE)/5_place.def --out $(CI)/tile-early

ci-top-early: $(TOP_DIR)/1_synth.v tile-views
	signoff run signoff/rce_top.toml -j $(THREADS) --early $(or $(TOP_PLACED_DEF),$(TOP_DIR)/1_synth.v) --out $(CI)/top-early

# The project's own checks
ci-tile-floorplan: $(TILE)/5_place.odb
	python3 checks/floorplan_targets.py --level rce_tile --def $(TILE)/5_place.def $(TILE_CHECK_LEFS)

ci-tile-scan: $(TILE)/5_place.odb
	python3 checks/scan_chains.py --level rce_tile --def $(TILE)/5_place.def $(TILE_CHECK_LEFS)

ci-top-floorplan: $(TILE_LEF)
	python3 checks/floorplan_targets.py --level rce_top --def $(TOP_DEF) $(TOP_CHECK_LEFS)

ci-top-scan: $(TILE)/5_place.odb $(TILE_LEF)
	python3 checks/scan_chains.py --level rce_top --def $(TOP_DEF) --block rce_tile=$(TILE_LAST).def $(TOP_CHECK_LEFS)

ci-slvt: $(TILE)/5_place.odb $(if $(TOP_DEF),$(TILE_LEF))
	python3 checks/slvt_share.py --def $(TILE_LAST).def $(if $(TOP_DEF),--def $(TOP_DEF) $(TOP_CHECK_LEFS),$(TILE_CHECK_LEFS))

ci-selftest: $(TILE)/5_place.odb
	BUILD=$(BUILD) TOP_DEF=$(TOP_DEF) TOP_TILE_LEF=$(TILE_LEF) bash checks/selftest.sh

# Pictures of the placed levels, and the small copies that the documents show
.PHONY: image-tile images
image-tile: $(TILE)/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/5_place.def TECH_LEF=$(TECH_LEF) LEFS='$(call cell_lefs,$(TILE_VT))' \
	  IMAGE=$(TILE)/reports/5_place.png openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl

images: image-tile image-top
	mkdir -p doc/images
	convert $(TILE)/reports/5_place.png -resize 400x -colors 64 doc/images/rce_tile_place.png
	convert $(TOP_BUILD)/reports/5_place.png -resize 600x -colors 64 doc/images/rce_top_place.png

# Pictures of the routed levels
.PHONY: images-final
images-final:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/8_finish.def TECH_LEF=$(TECH_LEF) LEFS='$(call cell_lefs,$(TILE_VT))' \
	  IMAGE=$(TILE)/reports/8_finish.png openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/8_finish.def TECH_LEF=$(TOP_TECH_LEF) \
	  LEFS='$(call cell_lefs,$(TOP_VT)) $(TILE_LEF) $(SRAM_LEFS)' IMAGE=$(TOP_BUILD)/reports/8_finish.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	convert $(TILE)/reports/8_finish.png -resize 400x -colors 64 doc/images/rce_tile_routed.png
	convert $(TOP_BUILD)/reports/8_finish.png -resize 600x -colors 64 doc/images/rce_top_routed.png

# IR maps of both levels, from the voltage files of the last sign-off runs
# Each map gets a caption in doc/ir_maps.rst. Name the runs as the table of
# runs does, for example make ir-maps TILE_RUN=R011 TOP_RUN=R012.
.PHONY: ir-maps
limit_of = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
IR_MAPS := doc/ir_maps.rst
ir-maps:
	@[ -n "$(TILE_RUN)" ] && [ -n "$(TOP_RUN)" ] || { echo "ir-maps: give TILE_RUN and TOP_RUN"; exit 1; }
	mkdir -p doc/images
	printf '%s\n' 'IR drop maps' '============' '' \
	  'Each map shows the static drop at every cell pin of a level at the peak load,' \
	  'from the IR check of the sign-off. make ir-maps writes this page with' \
	  'flow/ir_map.py, so do not edit it.' '' > $(IR_MAPS)
	for net in VDD VSS; do \
	  python3 flow/ir_map.py --level Tile --run $(TILE_RUN) --def $(SIGNOFF_TILE)/layout/final.def \
	    --voltages $(SIGNOFF_TILE)/ir/$$net.voltage.csv $$([ $$net = VSS ] && echo --ground) \
	    --report $(SIGNOFF_TILE)/report.json --config signoff/rce_tile.toml --limit-pct $(call limit_of,rce_tile) \
	    --scale 4 --png doc/images/rce_tile_ir_$$net.png --rst $(IR_MAPS) --image images/rce_tile_ir_$$net.png || exit 1; \
	done
	for net in VDD VSS; do \
	  python3 flow/ir_map.py --level Top --run $(TOP_RUN) --def $(SIGNOFF_TOP)/layout/final.def \
	    $(addprefix --lef ,$(TILE_LEF) $(SRAM_LEFS)) --voltages $(SIGNOFF_TOP)/ir/$$net.voltage.csv \
	    $$([ $$net = VSS ] && echo --ground) --report $(SIGNOFF_TOP)/report.json --config signoff/rce_top.toml \
	    --sources --limit-pct $(call limit_of,rce_top) --scale 2 --png doc/images/rce_top_ir_$$net.png \
	    --rst $(IR_MAPS) --image images/rce_top_ir_$$net.png || exit 1; \
	done

# Simulation and layout checks of the project's own
# The tile's scan shift takes its final netlist once there is one. The flat
# timing reads the sign-off's outputs of both levels.
TILE_LAST = $(if $(wildcard $(TILE)/8_finish.def),$(TILE)/8_finish,$(TILE)/5_place)
CHECK_MODELS := --model tb/sram/AO22x1_ASAP7_75t_L.sv --model tb/sram/ICGx2_ASAP7_75t_L.sv $(foreach sram,$(SRAMS),--model tb/sram/$(sram).sv)
SIGNOFF_TILE ?= $(BUILD)/signoff/rce_tile
SIGNOFF_TOP ?= $(BUILD)/signoff/rce_top
TOP_CLOCK_DB ?= $(TOP_DIR)/8_finish.odb
FLAT_VT := $(sort $(TILE_VT) $(TOP_VT))
TOP_MODES := func constraints/rce_top_func.sdc shift constraints/rce_top_shift.sdc mbist constraints/rce_top_mbist.sdc

.PHONY: ci-tile-shift ci-top-shift ci-xcheck-rtl ci-xcheck-netlist ci-tile-clock check-top-clock check-flat-timing ci-ir-placements

ci-tile-shift: $(TILE)/8_finish.odb
	python3 checks/scan_shift.py --simulator '$(SIM_CHECK)' --level rce_tile --def $(TILE_LAST).def $(TILE_CHECK_LEFS) \
	  --netlist $(TILE_LAST).v $(CHECK_MODELS) --work $(CI)/tile-shift

ci-top-shift: $(TILE)/8_finish.odb $(TILE_LEF)
	python3 checks/scan_shift.py --simulator '$(SIM_CHECK)' --level rce_top --def $(TOP_DEF) \
	  --block rce_tile=$(TILE_LAST).def $(TOP_CHECK_LEFS) --netlist $(TOP_LAST).v --netlist $(TILE_LAST).v \
	  $(CHECK_MODELS) --work $(CI)/top-shift

ci-xcheck-rtl:
	python3 checks/xcheck_reset.py --simulator '$(SIM_CHECK)' --design designs/rce_top.json $(CHECK_MODELS) \
	  --work $(CI)/xcheck-rtl

ci-xcheck-netlist: $(TILE)/8_finish.odb
	python3 checks/xcheck_reset.py --simulator '$(SIM_CHECK)' --netlist $(TOP_LAST).v --netlist $(TILE_LAST).v \
	  --source rtl/top/rce_pkg.sv $(CHECK_MODELS) --work $(CI)/xcheck-netlist

ci-tile-clock: $(TILE)/8_finish.odb
	DESIGN=rce_tile DB=$(TILE)/8_finish.odb SPEF=$(TILE)/8_finish.spef SDC=$(TILE_SDC) TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS='$(call cell_lefs,$(TILE_VT))' SS_LIBS='$(call corner_libs,SS,$(TILE_VT))' \
	  FF_LIBS='$(call corner_libs,FF,$(TILE_VT))' PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) checks/clock_tree.tcl

check-top-clock: $(TILE_LEF)
	DESIGN=rce_top DB=$(TOP_CLOCK_DB) SPEF=$(basename $(TOP_CLOCK_DB)).spef SDC=$(TOP_SDC) TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TOP_VT))' \
	  MACRO_LEFS='$(TILE_LEF) $(SRAM_LEFS)' SS_LIBS='$(call top_libs,ss)' FF_LIBS='$(call top_libs,ff)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) checks/clock_tree.tcl

# Record interval at eight draws of 62-base segments, at reads cut into
# 108, 61 and 61 bases and into 108, 62 and 62, and at reads of 108 and 15
# bases in turn (+test=throughput, outside the sign-off's list of runs).
# THROUGHPUT_ARGS adds plusargs, such as +latency=4.
throughput:
	@mkdir -p $(BUILD)/throughput
	@python3 -c "import json; d = json.load(open('designs/rce_top.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(BUILD)/throughput/files.f
	@$(SIM_BENCH) -f $(BUILD)/throughput/files.f +test=throughput $(THROUGHPUT_ARGS) > $(BUILD)/throughput/bench.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|MISS|BENCH)' $(BUILD)/throughput/bench.log; exit $$status

check-flat-timing:
	@mkdir -p $(CI)
	@failed=0; set -- $(TOP_MODES); while [ $$# -gt 0 ]; do mode=$$1 sdc=$$2; shift 2; \
	  for corner in SS FF; do \
	    echo "flat timing: $$mode at $$corner"; \
	    if [ $$corner = SS ]; then libs='$(call corner_libs,SS,$(FLAT_VT)) $(SRAM_LIBS)'; \
	    else libs='$(call corner_libs,FF,$(FLAT_VT)) $(SRAM_LIBS)'; fi; \
	    TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v TILE_NETLIST=$(SIGNOFF_TILE)/layout/final.v \
	      TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$$corner.spef \
	      LIBS="$$libs" CORNER=$$corner MODE=$$mode SDC=$$sdc $(PNR_RUN) checks/flat_timing.tcl \
	      > $(CI)/flat-timing-$$mode-$$corner.log 2>&1; status=$$?; \
	    grep -E '^(func|shift|mbist) |^parasitics|FAULT|^CHECK' $(CI)/flat-timing-$$mode-$$corner.log; \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CHECK FAIL flat_timing: $$failed of the mode and corner runs failed (logs in $(CI))"; exit 1; fi; \
	echo "CHECK PASS flat_timing: every mode at SS and FF"

ci-ir-placements: $(TILE)/8_finish.odb
	TT_LIBS='$(call corner_libs,TT,$(TILE_VT))' python3 checks/ir_placements.py --tile-workload test=workload $(if $(wildcard $(SIGNOFF_TOP)/ir/VDD.voltage.csv), \
	  --top-voltages $(SIGNOFF_TOP)/ir,--top-report $(TOP_DIR)/reports/ir.txt) \
	  --top-def $(TOP_DEF) --work $(CI)/ir-placements $(if $(wildcard $(SIGNOFF_TILE)/report.json), \
	  --tile-signoff $(SIGNOFF_TILE)/report.json,--tile-db $(TILE)/8_finish.odb --pnr '$(PNR_RUN)')

# Full sign-off
# Rebuilds both levels to GDS from the sources, runs the sign-off command on
# the tile, then on the top, and then the project's own checks that need the
# routed levels. Those run in a second make, which reads this file again
# once the routed DEFs and the sign-off's outputs exist, since the names of
# both are taken when the file is read, and goes on past a failing check.
# With RECORD=1, each level's run records its figures in runs/signoff.csv.
.PHONY: signoff signoff-tile signoff-top
signoff: signoff-tile signoff-top
	@[ -f $(TOP_DIR)/8_finish.def ] || { echo "signoff: $(TOP_DIR)/8_finish.def is missing"; exit 1; }
	$(MAKE) --no-print-directory -k check-flat-timing check-top-clock ci-tile-shift ci-top-shift ci-xcheck-rtl ci-ir-placements

signoff-tile: tile
	signoff run signoff/rce_tile.toml -j $(THREADS) $(if $(RECORD),--record) --out $(SIGNOFF_TILE)

signoff-top: top check-bump-sources
	signoff run signoff/rce_top.toml -j $(THREADS) $(if $(RECORD),--record) --out $(SIGNOFF_TOP)

# The sign-off's power sources are the bumps of the top's grid: check them
# against the grid stage's bump list, or write them from it.
.PHONY: check-bump-sources bump-sources
check-bump-sources: $(TOP_DIR)/3_pdn.odb
	python3 flow/top_bumps_toml.py --bumps $(TOP_DIR)/bumps.csv --check signoff/rce_top.toml
bump-sources: $(TOP_DIR)/3_pdn.odb
	python3 flow/top_bumps_toml.py --bumps $(TOP_DIR)/bumps.csv --write signoff/rce_top.toml

# Hand-off views of both levels
include flow/handoff.mk
