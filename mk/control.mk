# Register port, sequencer, replica store and core wiring: unit tests and lint

CONTROL_BUILD := $(BUILD)/control
CONTROL_TB := tb/unit/ctrl
CONTROL_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Irtl/core
CONTROL_RUN_LIMIT := 450

CONTROL_RTL := rtl/core/acq_core.v rtl/core/acq_spi_regs.v rtl/core/acq_ctl_spi.v \
  rtl/core/acq_ctl_count.v rtl/core/acq_ctl_fifo.v rtl/core/acq_sequencer.v \
  rtl/core/acq_replica.v rtl/core/acq_capture.v rtl/core/acq_cap_adc.v \
  rtl/core/acq_cap_filter.v rtl/core/acq_cap_done.v rtl/core/acq_async_fifo.v \
  rtl/core/acq_sync2.v rtl/core/acq_trace.v rtl/core/acq_trace_events.v rtl/core/acq_trace_queue.v
CONTROL_CELLS := rtl/core/acq_reset_sync.v rtl/fpga/acq_clkdiv2.v rtl/fpga/acq_sram_1r1w.v
CONTROL_MODELS := $(wildcard $(CONTROL_TB)/models/*.v)

.PHONY: control-test control-smoke control-lint control-lint-units control-selftest

control-test: $(CONTROL_BUILD)/ca_code.pass $(CONTROL_BUILD)/replica.pass \
  $(CONTROL_BUILD)/ctrl.pass $(CONTROL_BUILD)/ctrl_core8.pass

$(CONTROL_BUILD)/tb_ca_code: $(CONTROL_TB)/tb_ca_code.sv rtl/core/acq_ca_code.v
	@mkdir -p $(@D)
	$(CONTROL_IVERILOG) -o $@ $^

$(CONTROL_BUILD)/tb_replica: $(CONTROL_TB)/tb_replica.sv rtl/core/acq_replica.v rtl/fpga/acq_sram_1r1w.v
	@mkdir -p $(@D)
	$(CONTROL_IVERILOG) -o $@ $^

$(CONTROL_BUILD)/tb_ctrl: $(CONTROL_TB)/tb_ctrl.sv $(CONTROL_RTL) $(CONTROL_CELLS) $(CONTROL_MODELS) \
  rtl/core/acq_tables.vh
	@mkdir -p $(@D)
	$(CONTROL_IVERILOG) -o $@ $(filter-out %.vh,$^)

# A run passes only if vvp exits 0 and its result line shows no failure
define control_run
	@rm -f $(1)
	@timeout $(CONTROL_RUN_LIMIT) vvp -n $(2) $(3) > $(1).log 2>&1; status=$$?; \
	  cat $(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(2): exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(1).log || { echo "$(2): no clean result line"; exit 1; }
	@touch $(1)
endef

$(CONTROL_BUILD)/ca_code.pass: $(CONTROL_BUILD)/tb_ca_code
	$(call control_run,$@,$<,)

$(CONTROL_BUILD)/replica.pass: $(CONTROL_BUILD)/tb_replica
	$(call control_run,$@,$<,)

$(CONTROL_BUILD)/ctrl.pass: $(CONTROL_BUILD)/tb_ctrl
	$(call control_run,$@,$<,)

# SCK at exactly core / 8, each edge just after a core clock edge
$(CONTROL_BUILD)/ctrl_core8.pass: $(CONTROL_BUILD)/tb_ctrl
	$(call control_run,$@,$<,+spi_half=81384 +spi_skew=100)

# acq_core with the real units in Verilator, outside control-test because it
# follows the other units' RTL
CONTROL_SMOKE_RTL := $(wildcard rtl/core/*.v) rtl/fpga/acq_clkdiv2.v rtl/fpga/acq_icg.v \
  rtl/fpga/acq_sram_1r1w.v rtl/fpga/acq_sram_1rw.v

$(CONTROL_BUILD)/smoke/tb_core_smoke: $(CONTROL_TB)/tb_core_smoke.sv $(CONTROL_SMOKE_RTL) rtl/core/acq_tables.vh
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/core \
	  --top-module tb_core_smoke -Mdir $(@D) -o tb_core_smoke $(filter-out %.vh,$^) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

control-smoke: $(CONTROL_BUILD)/smoke/tb_core_smoke
	@timeout $(CONTROL_RUN_LIMIT) $< > $(CONTROL_BUILD)/smoke/run.log 2>&1; status=$$?; \
	  cat $(CONTROL_BUILD)/smoke/run.log; \
	  if [ $$status -ne 0 ]; then echo "$<: exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(CONTROL_BUILD)/smoke/run.log || { echo "$<: no clean result line"; exit 1; }

# acq_core with every unit
control-lint:
	verilator --lint-only -Wall -Irtl/core --top-module acq_core \
	  $(wildcard rtl/core/*.v) $(wildcard rtl/fpga/*.v)

control-lint-units:
	verilator --lint-only -Wall --top-module acq_ca_code rtl/core/acq_ca_code.v
	verilator --lint-only -Wall --top-module acq_replica rtl/core/acq_replica.v rtl/fpga/acq_sram_1r1w.v
	verilator --lint-only -Wall --top-module acq_spi_regs rtl/core/acq_spi_regs.v rtl/core/acq_ctl_spi.v \
	  rtl/core/acq_ctl_count.v rtl/fpga/acq_sram_1r1w.v
	verilator --lint-only -Wall --top-module acq_sequencer rtl/core/acq_sequencer.v rtl/core/acq_ctl_fifo.v

# Planted bugs that the unit tests must catch
control-selftest:
	sh $(CONTROL_TB)/selftest.sh $(CONTROL_BUILD)/selftest "$(CONTROL_RTL) $(CONTROL_CELLS)"
