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

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

.PHONY: help clean-lane clean-top ci-lane check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test
.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-scan-chains lane-repair lane-place
.PHONY: lane-abstract top-synth top-floorplan top-pdn top-scan top-global-place top-scan-chains top-repair top-place

help:
	@echo "lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-scan-chains lane-repair lane-place lane-abstract"
	@echo "top-synth top-floorplan top-pdn top-scan top-global-place top-scan-chains top-repair top-place"
	@echo "ci-lane check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-test clean-lane clean-top"

# Synthesis in ORFS, one netlist per level
$(BUILD)/%/1_synth.v: flow/%/config.mk flow/synth.tcl constraints/%.sdc $(RTL_FILES)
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

FLOORPLAN_INPUTS = $(BUILD)/$(1)/1_synth.v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl flow/load.tcl \
	constraints/$(1).sdc constraints/$(1)_flow.sdc

$(BUILD)/vqm_lane/2_floorplan.odb: $(call FLOORPLAN_INPUTS,vqm_lane) | $(BUILD)/vqm_lane/logs
	$(call STAGE,vqm_lane,flow/vqm_lane/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl
	$(call STAGE,$*,flow/pdn.tcl)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/scan.tcl
	$(call STAGE,$*,flow/scan.tcl)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/4_scan.odb flow/global_place.tcl
	$(call STAGE,$*,flow/global_place.tcl)

$(BUILD)/%/6_scan_chains.odb: $(BUILD)/%/5_global_place.odb flow/scan_chains.tcl
	$(call STAGE,$*,flow/scan_chains.tcl)

$(BUILD)/%/7_repair_design.odb: $(BUILD)/%/6_scan_chains.odb flow/repair_design.tcl
	$(call STAGE,$*,flow/repair_design.tcl)

$(BUILD)/%/8_detail_place.odb: $(BUILD)/%/7_repair_design.odb flow/detail_place.tcl
	$(call STAGE,$*,flow/detail_place.tcl)

# Statistics lane
lane-synth: $(BUILD)/vqm_lane/1_synth.v
lane-floorplan: $(BUILD)/vqm_lane/2_floorplan.odb
lane-pdn: $(BUILD)/vqm_lane/3_pdn.odb
lane-scan: $(BUILD)/vqm_lane/4_scan.odb
lane-global-place: $(BUILD)/vqm_lane/5_global_place.odb
lane-scan-chains: $(BUILD)/vqm_lane/6_scan_chains.odb
lane-repair: $(BUILD)/vqm_lane/7_repair_design.odb
lane-place: $(BUILD)/vqm_lane/8_detail_place.odb

# Lane views for the top level, each corner in a session of its own
LANE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/vqm_lane/vqm_lane_$(corner).lib)

$(BUILD)/vqm_lane/vqm_lane_%.lib: $(BUILD)/vqm_lane/8_detail_place.odb flow/abstract.tcl
	CORNER=$* $(call STAGE,vqm_lane,flow/abstract.tcl)

$(BUILD)/vqm_lane/vqm_lane.lef: $(BUILD)/vqm_lane/vqm_lane_slow.lib

lane-abstract: $(LANE_VIEWS) $(BUILD)/vqm_lane/vqm_lane.lef

# Continuous integration: the lane from a clean build through global placement and scan stitching, which
# stops on unmatched or missing constraints, illegal macros and open supplies
ci-lane:
	rm -rf $(BUILD)/vqm_lane
	$(MAKE) lane-scan-chains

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

# Top level, which places the lane from its placed abstract
$(BUILD)/murau_vqm/2_floorplan.odb: $(call FLOORPLAN_INPUTS,murau_vqm) $(LANE_VIEWS) $(BUILD)/vqm_lane/vqm_lane.lef \
	$(BUILD)/vqm_lane/8_detail_place.odb | $(BUILD)/murau_vqm/logs
	$(call STAGE,murau_vqm,flow/murau_vqm/floorplan.tcl)

top-synth: $(BUILD)/murau_vqm/1_synth.v
top-floorplan: $(BUILD)/murau_vqm/2_floorplan.odb
top-pdn: $(BUILD)/murau_vqm/3_pdn.odb
top-scan: $(BUILD)/murau_vqm/4_scan.odb
top-global-place: $(BUILD)/murau_vqm/5_global_place.odb
top-scan-chains: $(BUILD)/murau_vqm/6_scan_chains.odb
top-repair: $(BUILD)/murau_vqm/7_repair_design.odb
top-place: $(BUILD)/murau_vqm/8_detail_place.odb

clean-top:
	rm -rf $(BUILD)/murau_vqm

include mk/test.mk
