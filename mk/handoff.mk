# Hand-off views

# Each design gets a folder per level: GDS, netlist, LEF, Liberty and SPEF per corner, and SDC per mode.
# The lane has no ECO, so the ECO's lane folder is a copy of the frozen one.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_DESIGNS := frozen eco
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-frozen handoff-eco

# The top's sessions read the lane's views, which both designs share
HANDOFF_BLOCK_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(BLOCKS_DIR)/vqm_lane/vqm_lane_$(corner).lib) \
	$(BLOCKS_DIR)/vqm_lane/vqm_lane.lef

# One session per corner or mode, logged beside the views
HANDOFF_SESSION = LEVEL=$(1) BUILD_DIR=$(2) openroad -no_init -exit -threads $(THREADS) \
	-log $(HANDOFF)/logs/$(3).log $(4) > /dev/null || { tail -n 20 $(HANDOFF)/logs/$(3).log; exit 1; }

$(BUILD)/stamps/%/handoff_spef: FORCE
	@$(call STAMP,flow/spef_corner.tcl flow/extract.tcl $(call LEVEL_FILES,$*))

$(BUILD)/stamps/%/handoff_sdc: FORCE
	@$(call STAMP,flow/handoff_sdc.tcl $(SDC_HELPER) $(call LEVEL_FILES,$*) constraints/$(call SDC_LEVEL,$*)_func.sdc \
	  constraints/$(call SDC_LEVEL,$*)_shift.sdc)

# Copy the layout, netlist and views of a level, extract each corner and resolve each mode's constraints
# Arguments: design, level, build folder of the level.
define HANDOFF_RULES
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.v
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/$(2)_%.lib
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)/final.odb $(BUILD)/stamps/$(2)/handoff_spef \
	$(if $(filter murau_vqm,$(2)),$(HANDOFF_BLOCK_VIEWS))
	mkdir -p $$(@D) $(HANDOFF)/logs
	CORNER=$$* OUTPUT=$$@ $$(call HANDOFF_SESSION,$(2),$(3),$(1)_$(2)_$$*_spef,flow/spef_corner.tcl)

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/final.odb $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $(BUILD)/stamps/$(2)/handoff_sdc
	mkdir -p $$(@D) $(HANDOFF)/logs
	MODE=$$* OUTPUT=$$@ SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_slow.spef SLACKS=$(HANDOFF)/logs/$(1)_$(2)_$$*.slacks \
	  $$(call HANDOFF_SESSION,$(2),$(3),$(1)_$(2)_$$*_sdc,flow/handoff_sdc.tcl)
	@echo "Reading $$@ back, which must give the same worst slacks"
	CHECK=1 MODE=$$* OUTPUT=$$@ SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_slow.spef SLACKS=$(HANDOFF)/logs/$(1)_$(2)_$$*.slacks \
	  $$(call HANDOFF_SESSION,$(2),$(3),$(1)_$(2)_$$*_sdc_check,flow/handoff_sdc.tcl)
endef
$(eval $(call HANDOFF_RULES,frozen,vqm_lane,$(BUILD)/vqm_lane))
$(eval $(call HANDOFF_RULES,frozen,murau_vqm,$(BUILD)/murau_vqm))
$(eval $(call HANDOFF_RULES,eco,murau_vqm,$(BUILD)/murau_vqm_eco))

$(HANDOFF)/eco/vqm_lane/%: $(HANDOFF)/frozen/vqm_lane/%
	mkdir -p $(@D) && cp $< $@

# List every file of a design with its checksum
define HANDOFF_LIST
$(HANDOFF)/$(1)/MD5SUMS: $(call HANDOFF_FILES,$(1),vqm_lane) $(call HANDOFF_FILES,$(1),murau_vqm)
	cd $(HANDOFF)/$(1) && md5sum */* > MD5SUMS
	@echo "Wrote the hand-off views of the $(1) design in $(HANDOFF)/$(1)"
endef
$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call HANDOFF_LIST,$(design))))

handoff-frozen: $(HANDOFF)/frozen/MD5SUMS
handoff-eco: $(HANDOFF)/eco/MD5SUMS
handoff: handoff-frozen handoff-eco
