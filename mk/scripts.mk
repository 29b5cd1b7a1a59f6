# Checks across the levels

# Each check reads both levels' sign-off output and final databases
TOP_SIGNOFF ?= build/signoff/murau_vqm
LANE_SIGNOFF ?= build/signoff/vqm_lane
TOP_DATABASE ?= $(BUILD)/murau_vqm/final.odb
LANE_DATABASE ?= $(BUILD)/vqm_lane/final.odb
LEVELS = TOP_SIGNOFF=$(TOP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) TOP_DATABASE=$(TOP_DATABASE) LANE_DATABASE=$(LANE_DATABASE)
SCRATCH := build/scripts

.PHONY: levels levels-eco flat-timing clock-levels levels-figures check-floorplan-final clock-pictures routed-pictures
.PHONY: levels-test flat-timing-test clock-levels-test levels-figures-test

levels: flat-timing clock-levels levels-figures check-floorplan-final

# The same checks on the ECO's top
levels-eco:
	$(MAKE) levels TOP_SIGNOFF=build/signoff/murau_vqm_eco TOP_DATABASE=$(BUILD)/murau_vqm_eco/final.odb

flat-timing:
	$(LEVELS) sta -no_splash -exit scripts/flat_timing.tcl

clock-levels:
	$(LEVELS) sta -no_splash -exit scripts/clock_levels.tcl

levels-figures:
	$(LEVELS) python3 scripts/levels_figures.py

# Pin sides, outline and scan chains of the final databases
check-floorplan-final:
	$(call CHECK,vqm_lane,$(LANE_DATABASE))
	LANE_DATABASE=$(LANE_DATABASE) $(call CHECK,murau_vqm,$(TOP_DATABASE))

# Pictures of each level's routed clock nets, from its final database
CLOCK_PICTURE = DATABASE=$(2) OUTPUT=$(SCRATCH)/$(1)_clock.txt openroad -no_init -exit scripts/clock_picture.tcl && \
	$(PYTHON_EXE) scripts/clock_picture.py $(SCRATCH)/$(1)_clock.txt doc/images/$(1)_clock.png

# Pictures of each level's routed GDS
ROUTED_PICTURE = $(PYTHON_EXE) scripts/routed_picture.py $(1) doc/images/$(2)_routed.png \
	$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

routed-pictures:
	$(call ROUTED_PICTURE,$(BUILD)/vqm_lane/final.gds,vqm_lane)
	$(call ROUTED_PICTURE,$(BUILD)/murau_vqm/final.gds,murau_vqm)
	$(call ROUTED_PICTURE,$(BUILD)/murau_vqm_eco/final.gds,murau_vqm_eco)

clock-pictures:
	mkdir -p $(SCRATCH)
	$(call CLOCK_PICTURE,vqm_lane,$(LANE_DATABASE))
	$(call CLOCK_PICTURE,murau_vqm,$(TOP_DATABASE))

# Run each check on a faulty input, and pass only if it fails for that fault
levels-test: flat-timing-test clock-levels-test levels-figures-test

flat-timing-test:
	@echo "Timing func at fast with the clock into u_lane 300 ps late, which must fail on hold"
	mkdir -p $(SCRATCH)
	! $(LEVELS) MODE=func CORNER=fast EXTRA_CONSTRAINTS=tests/cases/levels_late_lane_clock.tcl \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(SCRATCH)/late_lane_clock_timing.log 2>&1
	grep -E -q "^FAIL flat_timing func/fast: hold slack -([2-9][0-9]{2}|[0-9]{4,})\." $(SCRATCH)/late_lane_clock_timing.log || \
	  { tail -n 5 $(SCRATCH)/late_lane_clock_timing.log; exit 1; }
	@echo "flat-timing-test passed"

clock-levels-test:
	@echo "Measuring the clock at slow with the clock into u_lane 300 ps late, which must fail between the levels"
	mkdir -p $(SCRATCH)
	! $(LEVELS) MODE=func CORNER=slow EXTRA_CONSTRAINTS=tests/cases/levels_late_lane_clock.tcl \
	  sta -no_splash -exit scripts/clock_levels.tcl > $(SCRATCH)/late_lane_clock_levels.log 2>&1
	grep -E -q "^FAIL clock_levels slow: .*level_offset_ps [0-9]{3,}\.[0-9] over 20 at u_lane" \
	  $(SCRATCH)/late_lane_clock_levels.log || { tail -n 5 $(SCRATCH)/late_lane_clock_levels.log; exit 1; }
	@echo "clock-levels-test passed"

levels-figures-test:
	@echo "Adding the drops with the top's drop on VDD raised to 3.2%, which must fail on VDD"
	mkdir -p $(SCRATCH)/high_drop
	python3 tests/cases/levels_high_drop.py $(TOP_SIGNOFF)/report.json $(SCRATCH)/high_drop/report.json
	! $(LEVELS) TOP_SIGNOFF=$(SCRATCH)/high_drop python3 scripts/levels_figures.py > $(SCRATCH)/high_drop.log 2>&1
	grep -q "^FAIL levels_figures: .*drop on VDD" $(SCRATCH)/high_drop.log || { tail -n 5 $(SCRATCH)/high_drop.log; exit 1; }
	@echo "levels-figures-test passed"
