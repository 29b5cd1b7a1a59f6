# Scan shift and four-state reset checks

CHECKS := build/checks
SCAN_LANE_NETLIST ?= $(BUILD)/vqm_lane/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/murau_vqm/final.v

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-eco scan-shift-test xcheck xcheck-eco xcheck-test

# Flush every chain of each level's netlist
scan-shift-lane:
	python3 scripts/scan_shift.py vqm_lane $(SCAN_LANE_NETLIST) --work $(CHECKS)/scan_shift_vqm_lane

scan-shift-top:
	python3 scripts/scan_shift.py murau_vqm $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) \
	  --work $(CHECKS)/scan_shift_murau_vqm

scan-shift: scan-shift-lane scan-shift-top

# The ECO's top, with the same lane
scan-shift-eco:
	python3 scripts/scan_shift.py murau_vqm $(BUILD)/murau_vqm_eco/final.v $(SCAN_LANE_NETLIST) \
	  --work $(CHECKS)/scan_shift_murau_vqm_eco

# Run the scan check on faulty copies of the lane's netlist, and pass only if each fails for its own reason
scan-shift-test:
	mkdir -p $(CHECKS)/scan_test
	@echo "Checking a lane netlist with two SI connections swapped, which must fail"
	python3 -B tests/scan/break_chain.py swap $(SCAN_LANE_NETLIST) $(CHECKS)/scan_test/swapped_si.v
	! python3 scripts/scan_shift.py vqm_lane $(CHECKS)/scan_test/swapped_si.v --work $(CHECKS)/scan_test/swapped_si \
	  > $(CHECKS)/scan_test/swapped_si.log
	grep -q "^FAIL scan_shift_vqm_lane: 200 of [0-9]* scan flops are on no chain" $(CHECKS)/scan_test/swapped_si.log || \
	  { tail -n 5 $(CHECKS)/scan_test/swapped_si.log; exit 1; }
	@echo "Checking a lane netlist with one flop's scan enable tied low, which must fail"
	python3 -B tests/scan/break_chain.py enable $(SCAN_LANE_NETLIST) $(CHECKS)/scan_test/tied_se.v
	! python3 scripts/scan_shift.py vqm_lane $(CHECKS)/scan_test/tied_se.v --work $(CHECKS)/scan_test/tied_se \
	  > $(CHECKS)/scan_test/tied_se.log
	grep -q "^FAIL scan_shift_vqm_lane: pattern lost on chain 3$$" $(CHECKS)/scan_test/tied_se.log || \
	  { tail -n 5 $(CHECKS)/scan_test/tied_se.log; exit 1; }
	@echo "scan-shift-test passed"

# Reset the RTL in four-state simulation, send one frame and look for unknown outputs and register reads
xcheck:
	python3 scripts/xcheck.py --work $(CHECKS)/xcheck

# The same on the ECO's patched RTL
xcheck-eco: eco-rtl
	python3 scripts/xcheck.py --design designs/murau_vqm_eco.json --work $(CHECKS)/xcheck_eco

# Run it on two faulty inputs, and pass only if each fails for its own reason:
# a fusion unit whose m_score_valid has lost its reset, and an ECO whose masking coefficients have lost theirs
xcheck-test: eco-rtl
	@echo "Checking RTL without the reset of m_score_valid, which must fail"
	sh tests/xcheck/drop_score_reset.sh $(CHECKS)/xcheck_test
	! python3 scripts/xcheck.py --replace $(CHECKS)/xcheck_test/vqm_fusion.sv --work $(CHECKS)/xcheck_test \
	  > $(CHECKS)/xcheck_test.log
	grep -q "^FAIL xcheck: unknown after reset:.* m_score_valid" $(CHECKS)/xcheck_test.log || \
	  { tail -n 5 $(CHECKS)/xcheck_test.log; exit 1; }
	@echo "Checking ECO RTL without the reset of the masking coefficients, which must fail"
	sh tests/xcheck/drop_mask_reset.sh $(ECO_DIR)/rtl/vqm_dlm.sv $(CHECKS)/xcheck_eco_test
	! python3 scripts/xcheck.py --design designs/murau_vqm_eco.json \
	  --replace $(CHECKS)/xcheck_eco_test/vqm_dlm.sv --work $(CHECKS)/xcheck_eco_test > $(CHECKS)/xcheck_eco_test.log
	grep -q "^FAIL xcheck: unknown data: MASK\[0\] MASK\[1\] MASK\[2\] MASK\[3\] TOTAL\[4\]+0x0$$" \
	  $(CHECKS)/xcheck_eco_test.log || { tail -n 5 $(CHECKS)/xcheck_eco_test.log; exit 1; }
	@echo "xcheck-test passed"

# ECO against the frozen design: cell movement, macros, die area and pins
ECO_MOVES = FROZEN=$(1) ECO=$(2) openroad -no_init -exit scripts/check_eco_moves.tcl

.PHONY: check-eco-moves check-eco-moves-test

check-eco-moves: $(BUILD)/murau_vqm/final.odb $(BUILD)/murau_vqm_eco/final.odb
	$(call ECO_MOVES,$<,$(BUILD)/murau_vqm_eco/final.odb)

# Run the check on the frozen design against itself, which must pass, and against a copy with a macro moved
check-eco-moves-test: $(BUILD)/murau_vqm/final.odb
	mkdir -p $(CHECKS)/eco_moves
	@echo "Checking the frozen design against itself, which must pass"
	$(call ECO_MOVES,$<,$<)
	@echo "Checking a copy with one detail-loss macro moved, which must fail on the macros"
	DATABASE=$< COPY=$(CHECKS)/eco_moves/moved_macro.odb openroad -no_init -exit tests/cases/eco_moved_macro.tcl
	! $(call ECO_MOVES,$<,$(CHECKS)/eco_moves/moved_macro.odb) > $(CHECKS)/eco_moves/moved_macro.log
	grep -q "^FAIL macros: moved, turned or changed: u_dlm/u_band_row0/u_macro " $(CHECKS)/eco_moves/moved_macro.log || \
	  { tail -n 5 $(CHECKS)/eco_moves/moved_macro.log; exit 1; }
	grep -q "^PASS cell moves: " $(CHECKS)/eco_moves/moved_macro.log || \
	  { tail -n 5 $(CHECKS)/eco_moves/moved_macro.log; exit 1; }
	@echo "check-eco-moves-test passed"
