# Murau-VQM build

ROOT := $(abspath .)
BUILD := build/flow
THREADS ?= 8
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# The SDC helper that signoff reads ahead of every SDC, found beside the installed command
SDC_HELPER := $(shell dirname "$$(dirname "$$(readlink -f "$$(command -v signoff)")")")/sdc.tcl
export SDC_HELPER

# Hardened blocks are read from their own build folders
export BLOCKS_DIR := $(BUILD)

RTL_FILES := $(ROOT)/rtl/vqm_pkg.sv $(filter-out $(ROOT)/rtl/vqm_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# Cells that synthesis and repair may not use. The platform sets this list with '=', so it must come from the
# command line: DFFHQx4 is added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# A stage that fails leaves no database behind, and no intermediate result is removed
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

.PHONY: help clean-lane clean-top ci-lane check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test
.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-scan-chains lane-repair lane-place
.PHONY: top-cts top-global-route top-detail-route top-timing-eco top-final top-gds power-sources handoff signoff signoff-lane signoff-top
.PHONY: signoff-eco
.PHONY: lane-cts lane-global-route lane-detail-route lane-timing-eco lane-final lane-gds lane-views lane-interim-views top-synth top-floorplan top-pdn top-scan top-global-place top-scan-chains top-repair top-place

help:
	@echo "lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-scan-chains lane-repair lane-place"
	@echo "lane-cts lane-global-route lane-detail-route lane-timing-eco lane-final lane-gds lane-views lane-interim-views"
	@echo "top-synth top-floorplan top-pdn top-scan top-global-place top-scan-chains top-repair top-place"
	@echo "top-cts top-global-route top-detail-route top-timing-eco top-final top-gds power-sources"
	@echo "signoff handoff test scan-shift xcheck levels"
	@echo "ci-lane check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test clean-lane clean-top"

# Content stamps
# A stamp is rewritten only when the content of the files behind it changes, so that a fresh checkout of the
# same sources rebuilds nothing that the build folder already holds. A stage depends on its script, the shared
# loader, the level's settings and constraints, and the database of the stage before.
.PHONY: FORCE
RTL_NAMES = $(patsubst $(ROOT)/%,%,$(RTL_FILES))
# A variant of a level, such as the ECO, reads the constraints of the level that it was made from
SDC_LEVEL = $(if $(SDC_LEVEL_$(1)),$(SDC_LEVEL_$(1)),$(1))
SDC_LEVEL_murau_vqm_eco = murau_vqm
LEVEL_FILES = flow/load.tcl flow/$(1)/settings.tcl constraints/$(call SDC_LEVEL,$(1)).sdc \
	constraints/$(call SDC_LEVEL,$(1))_flow.sdc
STAMP = mkdir -p $(@D) && md5sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The lane's netlist depends only on its own hierarchy's sources, the top's on all
SYNTH_SOURCES_vqm_lane = rtl/vqm_pkg.sv $(wildcard rtl/vqm_lane*.sv) rtl/vqm_divider.sv rtl/vqm_log2.sv \
	rtl/vqm_clock_gate.sv rtl/vqm_sram_256x128.sv
SYNTH_SOURCES_murau_vqm = $(RTL_NAMES)

$(BUILD)/stamps/%/synth: FORCE
	@$(call STAMP,flow/$*/config.mk flow/synth.tcl constraints/$*.sdc $(SYNTH_SOURCES_$*))

$(BUILD)/stamps/%/floorplan: FORCE
	@$(call STAMP,flow/$*/floorplan.tcl $(call LEVEL_FILES,$*))

# The final stage and the views also depend on the extraction script
$(BUILD)/stamps/%/final: FORCE
	@$(call STAMP,flow/final.tcl flow/extract.tcl $(call LEVEL_FILES,$*))

# Both levels' clock-tree stages share their procedures
$(BUILD)/stamps/vqm_lane/cts: FORCE
	@$(call STAMP,flow/cts.tcl flow/clock_tree.tcl $(call LEVEL_FILES,vqm_lane))

$(BUILD)/stamps/%/abstract: FORCE
	@$(call STAMP,flow/abstract.tcl flow/extract.tcl $(call LEVEL_FILES,$*))

$(BUILD)/stamps/%: FORCE
	@$(call STAMP,flow/$(notdir $*).tcl $(call LEVEL_FILES,$(patsubst %/,%,$(dir $*))))

# Synthesis in ORFS, one netlist per level
$(BUILD)/%/1_synth.v: $(BUILD)/stamps/%/synth
	mkdir -p $(BUILD)/$*/reports
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(ROOT)/$(BUILD)/$*/orfs \
	  PROJECT_ROOT=$(ROOT) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/reports/1_synth_stat.txt

# OpenROAD stages, each restarting from the database of the stage before
STAGE = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) openroad -no_init -exit -threads $(THREADS) \
	-log $(BUILD)/$(1)/logs/$(notdir $(basename $@)).log $(2) > /dev/null || \
	{ tail -n 20 $(BUILD)/$(1)/logs/$(notdir $(basename $@)).log; exit 1; }

$(BUILD)/%/logs:
	mkdir -p $@

$(BUILD)/vqm_lane/2_floorplan.odb: $(BUILD)/vqm_lane/1_synth.v $(BUILD)/stamps/vqm_lane/floorplan | $(BUILD)/vqm_lane/logs
	$(call STAGE,vqm_lane,flow/vqm_lane/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/stamps/%/pdn
	$(call STAGE,$*,flow/pdn.tcl)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb $(BUILD)/stamps/%/scan
	$(call STAGE,$*,flow/scan.tcl)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/4_scan.odb $(BUILD)/stamps/%/global_place
	$(call STAGE,$*,flow/global_place.tcl)

$(BUILD)/%/6_scan_chains.odb: $(BUILD)/%/5_global_place.odb $(BUILD)/stamps/%/scan_chains
	$(call STAGE,$*,flow/scan_chains.tcl)

$(BUILD)/%/7_repair_design.odb: $(BUILD)/%/6_scan_chains.odb $(BUILD)/stamps/%/repair_design
	$(call STAGE,$*,flow/repair_design.tcl)

$(BUILD)/%/8_detail_place.odb: $(BUILD)/%/7_repair_design.odb $(BUILD)/stamps/%/detail_place
	$(call STAGE,$*,flow/detail_place.tcl)

$(BUILD)/%/9_cts.odb: $(BUILD)/%/8_detail_place.odb $(BUILD)/stamps/%/cts
	$(call STAGE,$*,flow/cts.tcl)

$(BUILD)/%/10_global_route.odb: $(BUILD)/%/9_cts.odb $(BUILD)/stamps/%/global_route
	$(call STAGE,$*,flow/global_route.tcl)

$(BUILD)/%/11_detail_route.odb: $(BUILD)/%/10_global_route.odb $(BUILD)/stamps/%/detail_route
	$(call STAGE,$*,flow/detail_route.tcl)

# Timing fixes on the routed layout, on its extracted wires
$(BUILD)/stamps/%/timing_eco: FORCE
	@$(call STAMP,flow/timing_eco.tcl flow/timing_eco_apply.tcl flow/eco.tcl flow/extract.tcl $(call LEVEL_FILES,$*))

# Setup and slew are fixed and routed first, then hold on the wires extracted again, twice. The hold buffers'
# own nets are timed without wires, so the second hold pass checks them on their routed wires.
$(BUILD)/%/12_timing_eco.odb: $(BUILD)/%/11_detail_route.odb $(BUILD)/stamps/%/timing_eco
	PASS=setup START=11_detail_route $(call STEP,$*,flow/timing_eco.tcl,12_timing_eco_setup)
	PASS=setup START=11_detail_route OUTPUT=12_timing_eco_setup \
	  $(call STEP,$*,flow/timing_eco_apply.tcl,12_timing_eco_setup_apply)
	PASS=hold START=12_timing_eco_setup $(call STEP,$*,flow/timing_eco.tcl,12_timing_eco_hold)
	PASS=hold START=12_timing_eco_setup OUTPUT=12_timing_eco_hold_first \
	  $(call STEP,$*,flow/timing_eco_apply.tcl,12_timing_eco_hold_apply)
	PASS=hold START=12_timing_eco_hold_first $(call STEP,$*,flow/timing_eco.tcl,12_timing_eco_hold_second)
	PASS=hold START=12_timing_eco_hold_first OUTPUT=12_timing_eco \
	  $(call STEP,$*,flow/timing_eco_apply.tcl,12_timing_eco_hold_second_apply)

# The final stage starts from the timing stage on the routed layout
define FINAL_RULES
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef &: \
	$(BUILD)/$(1)/12_timing_eco.odb $(BUILD)/stamps/$(1)/final
	$$(call STAGE,$(1),flow/final.tcl)
endef
$(foreach level,vqm_lane murau_vqm,$(eval $(call FINAL_RULES,$(level))))

# GDS, merged by KLayout from the final DEF and the cells' and blocks' GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(if $(filter murau_vqm,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BLOCKS_DIR)/vqm_lane/vqm_lane.lef)
BLOCK_GDS = $(if $(filter murau_vqm,$(1)),$(BLOCKS_DIR)/vqm_lane/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(call MACRO_LEFS,$*)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(call BLOCK_GDS,$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }

# The top's GDS takes the lane's in, so it is merged again when the lane's changes
$(BUILD)/murau_vqm/final.gds: $(BLOCKS_DIR)/vqm_lane/final.gds

# Statistics lane
lane-synth: $(BUILD)/vqm_lane/1_synth.v
lane-floorplan: $(BUILD)/vqm_lane/2_floorplan.odb
lane-pdn: $(BUILD)/vqm_lane/3_pdn.odb
lane-scan: $(BUILD)/vqm_lane/4_scan.odb
lane-global-place: $(BUILD)/vqm_lane/5_global_place.odb
lane-scan-chains: $(BUILD)/vqm_lane/6_scan_chains.odb
lane-repair: $(BUILD)/vqm_lane/7_repair_design.odb
lane-place: $(BUILD)/vqm_lane/8_detail_place.odb
lane-cts: $(BUILD)/vqm_lane/9_cts.odb
lane-global-route: $(BUILD)/vqm_lane/10_global_route.odb
lane-detail-route: $(BUILD)/vqm_lane/11_detail_route.odb
lane-timing-eco: $(BUILD)/vqm_lane/12_timing_eco.odb
lane-final: $(BUILD)/vqm_lane/final.odb
lane-gds: $(BUILD)/vqm_lane/final.gds

# Timing and physical views of a level, each corner in a session of its own
VIEWS = $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/$(1).lef
LANE_VIEWS := $(call VIEWS,vqm_lane)

define VIEW_RULES
$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/final.odb $(BUILD)/stamps/$(1)/abstract
	CORNER=slow $$(call STAGE,$(1),flow/abstract.tcl)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/stamps/$(1)/abstract
	CORNER=$$* $$(call STAGE,$(1),flow/abstract.tcl)
endef
$(foreach level,vqm_lane murau_vqm,$(eval $(call VIEW_RULES,$(level))))

lane-views: $(LANE_VIEWS)

# Interim views of the lane from its clock-tree stage, routed globally, in a folder of their own, so that the top
# can be placed and its tree built while the lane is routed: make top-cts BLOCKS_DIR=build/interim
INTERIM := build/interim
INTERIM_VIEW = CORNER=$(1) INTERIM_STAGE=9_cts INTERIM_DIR=$(INTERIM)/vqm_lane \
	$(call STAGE,vqm_lane,flow/abstract.tcl)

$(INTERIM)/vqm_lane/vqm_lane_slow.lib $(INTERIM)/vqm_lane/vqm_lane.lef &: $(BUILD)/vqm_lane/9_cts.odb
	$(call INTERIM_VIEW,slow)

$(INTERIM)/vqm_lane/vqm_lane_%.lib: $(BUILD)/vqm_lane/9_cts.odb
	$(call INTERIM_VIEW,$*)

lane-interim-views: $(foreach corner,slow typical fast,$(INTERIM)/vqm_lane/vqm_lane_$(corner).lib) \
	$(INTERIM)/vqm_lane/vqm_lane.lef

# Continuous integration: the lane from a clean build through global placement and scan stitching, which
# stops on unmatched or missing constraints, illegal macros and open supplies
ci-lane:
	rm -rf $(BUILD)/ci
	$(MAKE) BUILD=$(BUILD)/ci lane-place

clean-lane:
	rm -rf $(BUILD)/vqm_lane

# Floorplan and scan targets of the placed levels
CHECK = LEVEL=$(1) DATABASE=$(2) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-lane: $(BUILD)/vqm_lane/8_detail_place.odb
	$(call CHECK,vqm_lane,$<)

check-floorplan-top: $(BUILD)/murau_vqm/8_detail_place.odb $(BUILD)/vqm_lane/8_detail_place.odb
	LANE_DATABASE=$(BUILD)/vqm_lane/8_detail_place.odb $(call CHECK,murau_vqm,$<)

check-floorplan: check-floorplan-lane check-floorplan-top

# Run the check on faulty inputs too, and pass only if each fault fails the check for its own reason
check-floorplan-test: $(BUILD)/vqm_lane/8_detail_place.odb
	@echo "Checking the placed lane, which must pass"
	$(call CHECK,vqm_lane,$<)
	@echo "Checking bad settings, which must fail"
	! SETTINGS=tests/cases/floorplan_bad_settings.tcl $(call CHECK,vqm_lane,$<) > $(BUILD)/check_bad_settings.log
	grep -q "^FAIL settings pin sides" $(BUILD)/check_bad_settings.log
	grep -q "^FAIL settings routing layers" $(BUILD)/check_bad_settings.log
	@echo "Checking a copy with a pin moved to the north edge, which must fail"
	DATABASE=$< COPY=$(BUILD)/moved_pin.odb openroad -no_init -exit tests/cases/floorplan_moved_pin.tcl
	! $(call CHECK,vqm_lane,$(BUILD)/moved_pin.odb) > $(BUILD)/check_moved_pin.log
	grep -q "^FAIL pin sides: off their edge: vif_valid" $(BUILD)/check_moved_pin.log
	@echo "check-floorplan-test passed"

# Top level, which places the lane from its views in BLOCKS_DIR
BLOCK_VIEWS := $(foreach corner,slow typical fast,$(BLOCKS_DIR)/vqm_lane/vqm_lane_$(corner).lib) \
	$(BLOCKS_DIR)/vqm_lane/vqm_lane.lef

# The top's floorplan follows the content of the lane's abstract, and its clock tree that of the lane's timing views
# and clock report, so that views written again with the same content rebuild nothing
$(BUILD)/stamps/murau_vqm/floorplan: FORCE $(BLOCK_VIEWS)
	@$(call STAMP,flow/murau_vqm/floorplan.tcl $(call LEVEL_FILES,murau_vqm) $(BLOCKS_DIR)/vqm_lane/vqm_lane.lef)

$(BUILD)/murau_vqm/2_floorplan.odb: $(BUILD)/murau_vqm/1_synth.v $(BUILD)/stamps/murau_vqm/floorplan \
	| $(BUILD)/murau_vqm/logs
	$(call STAGE,murau_vqm,flow/murau_vqm/floorplan.tcl)

# A second step of a stage, in a session and log of its own
STEP = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) openroad -no_init -exit -threads $(THREADS) \
	-log $(BUILD)/$(1)/logs/$(3).log $(2) > /dev/null || { tail -n 20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# After its chains are stitched, the top takes its spare cells and rebuilds its high-fanout nets by location
$(BUILD)/stamps/murau_vqm/spare_cells: FORCE
	@$(call STAMP,flow/murau_vqm/spare_cells.tcl $(call LEVEL_FILES,murau_vqm))

$(BUILD)/stamps/murau_vqm/fanout_trees: FORCE
	@$(call STAMP,flow/murau_vqm/fanout_trees.tcl $(call LEVEL_FILES,murau_vqm))

$(BUILD)/murau_vqm/6_scan_chains.odb: $(BUILD)/murau_vqm/5_global_place.odb $(BUILD)/stamps/murau_vqm/scan_chains \
	$(BUILD)/stamps/murau_vqm/spare_cells $(BUILD)/stamps/murau_vqm/fanout_trees
	$(call STAGE,murau_vqm,flow/scan_chains.tcl)
	$(call STEP,murau_vqm,flow/murau_vqm/spare_cells.tcl,6_spare_cells)
	$(call STEP,murau_vqm,flow/murau_vqm/fanout_trees.tcl,6_fanout_trees)

# The top's clock tree, with its trunk and taps, has a script of its own
$(BUILD)/stamps/murau_vqm/cts: FORCE $(BLOCK_VIEWS)
	@$(call STAMP,flow/murau_vqm/cts.tcl flow/clock_tree.tcl $(call LEVEL_FILES,murau_vqm) \
	  $(filter %.lib,$(BLOCK_VIEWS)) $(BLOCKS_DIR)/vqm_lane/reports/abstract_clock.txt)

$(BUILD)/murau_vqm/9_cts.odb: $(BUILD)/murau_vqm/8_detail_place.odb $(BUILD)/stamps/murau_vqm/cts
	$(call STAGE,murau_vqm,flow/murau_vqm/cts.tcl)

top-synth: $(BUILD)/murau_vqm/1_synth.v
top-floorplan: $(BUILD)/murau_vqm/2_floorplan.odb
top-pdn: $(BUILD)/murau_vqm/3_pdn.odb
top-scan: $(BUILD)/murau_vqm/4_scan.odb
top-global-place: $(BUILD)/murau_vqm/5_global_place.odb
top-scan-chains: $(BUILD)/murau_vqm/6_scan_chains.odb
top-repair: $(BUILD)/murau_vqm/7_repair_design.odb
top-place: $(BUILD)/murau_vqm/8_detail_place.odb
top-cts: $(BUILD)/murau_vqm/9_cts.odb
top-global-route: $(BUILD)/murau_vqm/10_global_route.odb
top-detail-route: $(BUILD)/murau_vqm/11_detail_route.odb
top-timing-eco: $(BUILD)/murau_vqm/12_timing_eco.odb
top-final: $(BUILD)/murau_vqm/final.odb
top-gds: $(BUILD)/murau_vqm/final.gds

# Bump feed points for the top's static-drop analysis, from its power grid
power-sources: $(BUILD)/murau_vqm/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/murau_vqm_bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Sign-off: every level from its sources to GDS, the signoff command on each, then the project's own checks.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_STEPS = signoff-lane signoff-top scan-shift xcheck levels signoff-eco check-eco-moves scan-shift-eco xcheck-eco \
  levels-eco

# Extra arguments of each signoff run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-lane: $(BUILD)/vqm_lane/final.gds $(LANE_VIEWS)
	signoff run signoff/vqm_lane.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top: $(BUILD)/murau_vqm/final.gds
	signoff run signoff/murau_vqm.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The ECO: its layout, the patched RTL and bench that it is compared with, and the whole patched netlist
signoff-eco: $(BUILD)/murau_vqm_eco/final.gds $(BUILD)/murau_vqm_eco/1_synth.v
	$(MAKE) eco-rtl eco-tb
	signoff run signoff/murau_vqm_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

clean-top:
	rm -rf $(BUILD)/murau_vqm

include mk/test.mk

include mk/scripts.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
