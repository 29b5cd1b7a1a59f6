# Late change: masking coefficients

# The frozen RTL stays in rtl/, and the change lives as a patch that is applied to a copy
ECO_DIR ?= build/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-rtl eco-tb eco-patch

# Copy the frozen RTL and apply the patch, which fails on any hunk that no longer fits
eco-rtl:
	@echo "eco-rtl: applying $(ECO_RTL_PATCH) to a copy of rtl/ in $(ECO_DIR)/rtl"
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) --batch --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)

# Copy the frozen testbench and apply its patch
eco-tb:
	@echo "eco-tb: applying $(ECO_TB_PATCH) to a copy of tb/ in $(ECO_DIR)/tb"
	test -f $(ECO_TB_PATCH) || { echo "eco-tb: $(ECO_TB_PATCH) is missing"; exit 1; }
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -p1 -d $(ECO_DIR) --batch --forward --no-backup-if-mismatch < $(ECO_TB_PATCH)

# Write the RTL patch again from an edited $(ECO_DIR)/rtl. Timestamps are dropped from the file headers so that
# the patch changes only when the RTL does.
eco-patch:
	@echo "eco-patch: writing $(ECO_RTL_PATCH) from $(ECO_DIR)/rtl against rtl/"
	rm -rf $(ECO_DIR)/diff
	mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -r rtl $(ECO_DIR)/diff/a/rtl
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/diff/b/rtl
	cd $(ECO_DIR)/diff && diff -ruN a/rtl b/rtl > patch.raw; test $$? -eq 1
	sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' $(ECO_DIR)/diff/patch.raw > $(ECO_RTL_PATCH)
	@echo "eco-patch: $$(grep -c '^+++ ' $(ECO_RTL_PATCH)) files changed"

# ECO layout on the frozen top's routed database
# ECO_FROZEN names the folder of the frozen final.odb. The ECO logic is synthesized alone, placed and routed on a
# copy of that database, and then takes the shared timing and final stages and the GDS merge.
ECO_FROZEN ?= $(BUILD)/murau_vqm
ECO_BUILD := $(BUILD)/murau_vqm_eco
ECO_NETLIST := $(ECO_BUILD)/eco_logic.v
ECO_CELLS := $(ECO_BUILD)/eco_cells.txt

.PHONY: eco-synth eco-layout eco-timing eco-final eco-gds eco-synth-full

$(BUILD)/stamps/murau_vqm_eco/eco_logic: FORCE
	@$(call STAMP,eco/vqm_dlm_eco.sv flow/murau_vqm_eco/synth.tcl flow/murau_vqm_eco/delta_cells.py)

$(BUILD)/stamps/murau_vqm_eco/eco_layout: FORCE
	@$(call STAMP,flow/murau_vqm_eco/eco.tcl flow/eco.tcl $(call LEVEL_FILES,murau_vqm_eco))

# Synthesize the ECO logic alone and list its cells
$(ECO_NETLIST) $(ECO_CELLS) &: $(BUILD)/stamps/murau_vqm_eco/eco_logic | $(ECO_BUILD)/logs
	@echo "eco-synth: synthesizing eco/vqm_dlm_eco.sv alone"
	ECO_NETLIST=$(ECO_NETLIST) yosys -q -c flow/murau_vqm_eco/synth.tcl -l $(ECO_BUILD)/logs/eco_synth.log
	python3 flow/murau_vqm_eco/delta_cells.py $(ECO_NETLIST) $(ECO_CELLS)

eco-synth: $(ECO_CELLS)

# Place and route the ECO logic on the frozen database
$(ECO_BUILD)/11_detail_route.odb: $(ECO_FROZEN)/final.odb $(ECO_CELLS) $(BUILD)/stamps/murau_vqm_eco/eco_layout \
	| $(ECO_BUILD)/logs
	@echo "eco-layout: the late change, starting from $(ECO_FROZEN)/final.odb"
	FROZEN_DATABASE=$(ECO_FROZEN)/final.odb ECO_CELLS=$(ECO_CELLS) \
	  $(call STAGE,murau_vqm_eco,flow/murau_vqm_eco/eco.tcl)

eco-layout: $(ECO_BUILD)/11_detail_route.odb

# The shared timing and final stages, then the GDS with the same macros and lane as the frozen top
$(eval $(call FINAL_RULES,murau_vqm_eco))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(BLOCKS_DIR)/vqm_lane/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(call MACRO_LEFS,murau_vqm)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=murau_vqm -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS) $(call BLOCK_GDS,murau_vqm)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# The ECO's views, named as the frozen top's, for the hand-off
$(ECO_BUILD)/murau_vqm_slow.lib $(ECO_BUILD)/murau_vqm.lef &: $(ECO_BUILD)/final.odb $(BUILD)/stamps/murau_vqm_eco/abstract
	CORNER=slow $(call STAGE,murau_vqm_eco,flow/abstract.tcl)

$(ECO_BUILD)/murau_vqm_%.lib: $(ECO_BUILD)/final.odb $(BUILD)/stamps/murau_vqm_eco/abstract
	CORNER=$* $(call STAGE,murau_vqm_eco,flow/abstract.tcl)

eco-timing: $(ECO_BUILD)/12_timing_eco.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Synthesize the whole patched RTL, the netlist that sign-off compares the ECO's layout with
ECO_RTL_FILES = $(ROOT)/$(ECO_DIR)/rtl/vqm_pkg.sv $(filter-out %/vqm_pkg.sv,$(patsubst rtl/%,$(ROOT)/$(ECO_DIR)/rtl/%,$(RTL_NAMES)))

$(BUILD)/stamps/murau_vqm_eco/synth: FORCE
	@$(call STAMP,flow/murau_vqm/config.mk flow/synth.tcl constraints/murau_vqm.sdc $(ECO_RTL_PATCH) $(RTL_NAMES))

$(ECO_BUILD)/1_synth.v: $(BUILD)/stamps/murau_vqm_eco/synth | $(ECO_BUILD)/logs
	$(MAKE) eco-rtl
	mkdir -p $(ECO_BUILD)/reports
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/murau_vqm/config.mk WORK_HOME=$(ROOT)/$(ECO_BUILD)/orfs \
	  PROJECT_ROOT=$(ROOT) RTL_FILES="$(ECO_RTL_FILES)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys
	cp $(ECO_BUILD)/orfs/results/asap7/murau_vqm/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/asap7/murau_vqm/base/synth_stat.txt $(ECO_BUILD)/reports/1_synth_stat.txt

eco-synth-full: $(ECO_BUILD)/1_synth.v
