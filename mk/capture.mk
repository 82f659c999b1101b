# Capture path: lint, unit tests, out-of-context timing

CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_TB := tb/unit/capture
CAPTURE_RTL := rtl/core/acq_capture.v rtl/core/acq_cap_adc.v rtl/core/acq_cap_filter.v \
  rtl/core/acq_cap_done.v rtl/core/acq_async_fifo.v rtl/core/acq_sync2.v rtl/core/acq_reset_sync.v
CAPTURE_TIMEOUT := 170
CAPTURE_FULL_TIMEOUT := 900

# The bench takes its expected words from the reference model. This file is
# read before mk/model.mk, so the library path is spelled out here.
CAPTURE_MODEL_LIB := $(BUILD)/model/libacqmodel.a
CAPTURE_MODEL := $(CAPTURE_MODEL_LIB) model/include/acq_capture.h model/include/acq_model.h

.PHONY: capture-test capture-lint capture-ooc
unit: capture-test

CAPTURE_SIM := $(CAPTURE_BUILD)/sim/Vtb_capture
CAPTURE_SIM_RTL := $(CAPTURE_RTL) rtl/core/acq_sram_ctrl.v

$(CAPTURE_SIM): $(CAPTURE_SIM_RTL) $(CAPTURE_TB)/tb_capture.v $(CAPTURE_TB)/capture_main.cpp \
  $(CAPTURE_TB)/capture_ref.h rtl/core/acq_tables.vh $(CAPTURE_MODEL)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -Wall -Wno-fatal -Irtl/core -I$(CAPTURE_TB) \
	  --top-module tb_capture -CFLAGS "-O2 -std=c++17 -I$(abspath $(CAPTURE_TB)) -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(CAPTURE_MODEL_LIB))" -Mdir $(@D) -o Vtb_capture $(CAPTURE_TB)/tb_capture.v $(CAPTURE_SIM_RTL) \
	  $(abspath $(CAPTURE_TB)/capture_main.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# acq_core with a 32-word snapshot, driven through the SPI port
CAPTURE_CORE_SIM := $(CAPTURE_BUILD)/core/Vtb_capture_core
CAPTURE_CORE_RTL := $(wildcard rtl/core/*.v) rtl/fpga/acq_clkdiv2.v rtl/fpga/acq_icg.v \
  rtl/fpga/acq_sram_1r1w.v rtl/fpga/acq_sram_1rw.v

$(CAPTURE_CORE_SIM): $(CAPTURE_TB)/tb_capture_core.sv $(CAPTURE_CORE_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/core \
	  --top-module tb_capture_core -Mdir $(@D) -o Vtb_capture_core $^ > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# A run passes only if it exits 0 and its result line shows no failure
define capture_run
	@timeout $(3) $(1) > $(2) 2>&1; status=$$?; \
	  cat $(2); \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(2) || { echo "$(1): no clean result line"; exit 1; }
endef

capture-test: $(CAPTURE_SIM) $(CAPTURE_CORE_SIM)
	$(call capture_run,$(CAPTURE_SIM),$(CAPTURE_BUILD)/test.log,$(CAPTURE_TIMEOUT))
	$(call capture_run,$(CAPTURE_CORE_SIM),$(CAPTURE_BUILD)/core_test.log,$(CAPTURE_TIMEOUT))

lint: capture-lint
capture-lint:
	verilator --lint-only -Wall -Irtl/core --top-module acq_capture $(CAPTURE_RTL)
	verilator --lint-only -Wall -Irtl/core --top-module tb_capture $(CAPTURE_TB)/tb_capture.v \
	  $(CAPTURE_RTL) rtl/core/acq_sram_ctrl.v

# Out-of-context place and route of acq_capture: core at 65 MHz, the sram
# watcher at 130 MHz, the ADC side at its fastest legal clock
CAPTURE_OOC := $(CAPTURE_BUILD)/ooc
CAPTURE_OOC_SEED ?= 1

$(CAPTURE_OOC)/acq_capture.json: $(CAPTURE_RTL) rtl/core/acq_tables.vh
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -Irtl/core $(CAPTURE_RTL); \
	  synth_ecp5 -top acq_capture -json $@; tee -q -o $(@D)/stat.txt stat"

$(CAPTURE_OOC)/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", 65)\nctx.addClock("clk_sram", 130)\nctx.addClock("clk_adc", 8.28)\n' > $@

capture-ooc: $(CAPTURE_OOC)/acq_capture.json $(CAPTURE_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(CAPTURE_OOC_SEED) \
	  --json $< --pre-pack $(CAPTURE_OOC)/clocks.py --report $(CAPTURE_OOC)/report.json \
	  --detailed-timing-report -l $(CAPTURE_OOC)/pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(CAPTURE_OOC)/pnr.log; echo "acq_capture: place and route failed"; exit 1; }
	@grep "Max frequency for clock" $(CAPTURE_OOC)/pnr.log | tail -3
	@grep -E "MULT18X18D|DP16KD|TRELLIS_COMB|TRELLIS_FF" $(CAPTURE_OOC)/stat.txt

# Planted bugs that the unit test must catch
.PHONY: capture-selftest
# The script's own verilator line names no model library, so its flags are
# passed through Verilator's USER_CPPFLAGS and USER_LDLIBS make variables.
capture-selftest: $(CAPTURE_MODEL)
	USER_CPPFLAGS="-I$(abspath model/include)" USER_LDLIBS="$(abspath $(CAPTURE_MODEL_LIB))" \
	  sh $(CAPTURE_TB)/selftest.sh $(CAPTURE_BUILD)/selftest

# Full-length snapshot (409,600 samples) in the unit bench, outside capture-test
CAPTURE_FULL_SIM := $(CAPTURE_BUILD)/full/Vtb_capture

$(CAPTURE_FULL_SIM): $(CAPTURE_SIM_RTL) $(CAPTURE_TB)/tb_capture.v $(CAPTURE_TB)/capture_main.cpp \
  $(CAPTURE_TB)/capture_ref.h rtl/core/acq_tables.vh $(CAPTURE_MODEL)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -Wno-fatal -Irtl/core -I$(CAPTURE_TB) -GWORDS=204800 \
	  --top-module tb_capture \
	  -CFLAGS "-O2 -std=c++17 -DCAPTURE_WORDS=204800 -I$(abspath $(CAPTURE_TB)) -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(CAPTURE_MODEL_LIB))" -Mdir $(@D) -o Vtb_capture $(CAPTURE_TB)/tb_capture.v $(CAPTURE_SIM_RTL) \
	  $(abspath $(CAPTURE_TB)/capture_main.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: capture-full
capture-full: $(CAPTURE_FULL_SIM)
	$(call capture_run,$(CAPTURE_FULL_SIM),$(CAPTURE_BUILD)/full.log,$(CAPTURE_FULL_TIMEOUT))
