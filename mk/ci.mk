# The CI entry point and the planted faults

.PHONY: ci mutants constraints-check docs-check fourstate

ci:
	$(PYTHON) flow/ci.py

mutants:
	mkdir -p $(BUILD)/mutants
	$(PYTHON) flow/mutants.py run --build $(abspath $(BUILD))/mutants --timeout 1800

# The committed constraints and pin plan must be what the generator writes
constraints-check: infra-pins-check

docs-check:
	$(PYTHON) flow/check_docs.py doc/*.rst

# Four-state run of the device top with the real core: no unknown control output after reset
FOURSTATE_DIR := $(BUILD)/fourstate

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim.vvp -I rtl/core -s tb_fourstate tb/fourstate/tb_fourstate.sv \
	  $(RTL_FILES) tb/sim/ecp5_prims.v tb/sim/zbt_sram.v
	timeout 600 vvp -n $(FOURSTATE_DIR)/sim.vvp +run_us=40 > $(FOURSTATE_DIR)/run.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/run.log; exit 1; }
	tail -3 $(FOURSTATE_DIR)/run.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FOURSTATE_DIR)/run.log
