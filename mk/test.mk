# Murau-VQM tests

# Continuous integration runs 'make test', six groups side by side
SIGNOFF_JOBS ?= 5
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage

.PHONY: test test-model test-xcheck test-crossing test-function-top test-function-eco test-function-lane test-flow-lane
.PHONY: test-flow-top

test: test-model test-xcheck
	$(MAKE) -j 6 THREADS=4 test-function-top test-function-eco test-function-lane test-flow-lane test-flow-top \
	  test-crossing
	@echo "test: 8 passed, 0 failed"

test-model:
	@echo "test: reference model self-test"
	python3 -B -m unittest discover -s tests/model -t . -v

# Four-state reset with one frame, on the frozen and the ECO's RTL, and on the faulty inputs
test-xcheck:
	@echo "test: four-state reset"
	$(MAKE) xcheck xcheck-eco xcheck-test

# The hresetn sweeps with synchronizers that resolve one edge late at random
test-crossing:
	@echo "test: register crossing with late synchronizers"
	python3 tests/crossing/run_crossing.py --work build/checks/crossing

# Design, testbench and mutants of each level
test-function-top:
	@echo "test: function of murau_vqm"
	signoff run signoff/murau_vqm.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_murau_vqm

# The ECO design's patched RTL and testbench, in copies of their own
test-function-eco:
	@echo "test: function of murau_vqm_eco"
	$(MAKE) eco-rtl eco-tb
	signoff run signoff/murau_vqm_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_murau_vqm_eco

test-function-lane:
	@echo "test: function of vqm_lane"
	signoff run signoff/vqm_lane.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_vqm_lane

# The lane from a clean build through placement, its floorplan checks and its constraints and taps
test-flow-lane:
	@echo "test: flow of vqm_lane"
	$(MAKE) ci-lane
	$(MAKE) BUILD=$(BUILD)/ci check-floorplan-test
	signoff run signoff/vqm_lane.toml --early $(BUILD)/ci/vqm_lane/6_scan_chains.odb --out build/signoff/ci_vqm_lane_early

# The top's synthesis and its constraints on the synthesized netlist
test-flow-top:
	@echo "test: synthesis of murau_vqm"
	$(MAKE) top-synth
	signoff run signoff/murau_vqm.toml --early $(BUILD)/murau_vqm/1_synth.v --out build/signoff/ci_murau_vqm_early
