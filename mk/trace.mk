# Trace unit: lint, development testbench, out-of-context timing

TRACE_BUILD := $(BUILD)/trace
TRACE_TB := tb/unit/trace
TRACE_RTL := rtl/core/acq_trace.v rtl/core/acq_trace_events.v rtl/core/acq_trace_queue.v

.PHONY: trace-lint trace-dev trace-ooc

lint: trace-lint
trace-lint:
	verilator --lint-only -Wall -Irtl/core --top-module acq_trace $(TRACE_RTL) rtl/fpga/acq_sram_1r1w.v

# Directed checks of the shot, trigger and record rules, and of the bridge
# with candidate and trace records through TXE# patterns and usb resets
TRACE_DEV_SIM := $(TRACE_BUILD)/dev/Vdev_tb_trace
TRACE_BRIDGE_SIM := $(TRACE_BUILD)/dev_bridge/Vdev_tb_bridge
TRACE_BRIDGE_RTL := rtl/core/acq_usb_bridge.v rtl/core/acq_async_fifo.v rtl/core/acq_sync2.v \
  rtl/core/acq_reset_sync.v rtl/fpga/acq_sram_1r1w.v

$(TRACE_DEV_SIM): $(TRACE_RTL) rtl/fpga/acq_sram_1r1w.v $(TRACE_TB)/dev_tb_trace.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/core --top-module dev_tb_trace \
	  -Mdir $(@D) -o Vdev_tb_trace $(TRACE_TB)/dev_tb_trace.sv $(TRACE_RTL) rtl/fpga/acq_sram_1r1w.v \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(TRACE_BRIDGE_SIM): $(TRACE_BRIDGE_RTL) $(TRACE_TB)/dev_tb_bridge.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/core --top-module dev_tb_bridge \
	  -Mdir $(@D) -o Vdev_tb_bridge $(TRACE_TB)/dev_tb_bridge.sv $(TRACE_BRIDGE_RTL) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# A run passes only if it exits 0 and its result line shows no failure
define trace_run
	@timeout 300 $(1) > $(2) 2>&1; status=$$?; grep -v '^- ' $(2); \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(2) || { echo "$(1): no clean result line"; exit 1; }
endef

trace-dev: $(TRACE_DEV_SIM) $(TRACE_BRIDGE_SIM)
	$(call trace_run,$(TRACE_DEV_SIM),$(TRACE_BUILD)/dev.log)
	$(call trace_run,$(TRACE_BRIDGE_SIM),$(TRACE_BUILD)/dev_bridge.log)

# Out-of-context place and route at 65 MHz, a third above the core clock,
# on two seeds
TRACE_OOC := $(TRACE_BUILD)/ooc
TRACE_OOC_FREQ ?= 65
TRACE_OOC_SEEDS ?= 1 2

$(TRACE_OOC)/acq_trace.json: $(TRACE_RTL) rtl/fpga/acq_sram_1r1w.v
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -Irtl/core $^; \
	  synth_ecp5 -top acq_trace -json $@; tee -q -o $(@D)/stat.txt stat"

$(TRACE_OOC)/seed%.log: $(TRACE_OOC)/acq_trace.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(TRACE_OOC_FREQ) --seed $* \
	  --json $< --report $(TRACE_OOC)/seed$*.report.json --detailed-timing-report -l $@.tmp > /dev/null 2>&1 \
	  || { tail -20 $@.tmp; echo "acq_trace: place and route failed on seed $*"; exit 1; }
	mv $@.tmp $@

trace-ooc: $(foreach s,$(TRACE_OOC_SEEDS),$(TRACE_OOC)/seed$(s).log)
	@for s in $(TRACE_OOC_SEEDS); do \
	  printf 'seed %s: ' $$s; grep "Max frequency for clock" $(TRACE_OOC)/seed$$s.log | tail -1; done
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" \
	  $(TRACE_OOC)/seed$(firstword $(TRACE_OOC_SEEDS)).log
