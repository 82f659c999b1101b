# Device top level, library cells, crossings, SRAM controller, USB bridge

INFRA_BUILD := $(BUILD)/infra
INFRA_TB    := tb/unit/infra

INFRA_CROSS := rtl/core/acq_async_fifo.v rtl/core/acq_sync2.v rtl/core/acq_reset_sync.v
INFRA_CELLS := rtl/fpga/acq_sram_1r1w.v rtl/fpga/acq_sram_1rw.v rtl/fpga/acq_icg.v rtl/fpga/acq_clkdiv2.v
INFRA_CTRL  := rtl/core/acq_sram_ctrl.v $(INFRA_CROSS)
INFRA_USB   := rtl/core/acq_usb_bridge.v rtl/fpga/acq_sram_1r1w.v $(INFRA_CROSS)
INFRA_TOP   := rtl/fpga/acq_top.v rtl/fpga/acq_sram_1r1w.v rtl/core/acq_sram_ctrl.v \
               rtl/core/acq_usb_bridge.v $(INFRA_CROSS)
INFRA_SIM   := tb/sim/ecp5_prims.v tb/sim/zbt_sram.v

# acq_top is built here with the core stand-in, which has acq_core's ports
INFRA_CORE  := $(INFRA_TB)/acq_core.v

IVERILOG ?= iverilog -g2012 -Wall -Wno-timescale
VERILATOR ?= verilator

# every test log must end with "N passed, 0 failed"
define infra_run
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; status=$$?; grep -E 'passed, [0-9]+ failed' $(2); \
	  if [ $$status -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(2); then \
	    echo "FAILED: $(2)"; exit 1; fi
endef

.PHONY: infra-lint infra-test infra-pins infra-pins-check infra-pack infra-pnr infra-ooc usb-ooc infra-selftest
.PHONY: infra-test-libcells infra-test-fifo infra-test-sram infra-test-usb infra-test-usb-rules infra-test-top

lint: infra-lint
unit: infra-test

infra-lint:
	$(VERILATOR) --lint-only -Wall --top-module acq_async_fifo $(INFRA_CROSS)
	$(VERILATOR) --lint-only -Wall --top-module acq_sram_ctrl $(INFRA_CTRL)
	$(VERILATOR) --lint-only -Wall --top-module acq_usb_bridge $(INFRA_USB)
	for cell in $(INFRA_CELLS); do $(VERILATOR) --lint-only -Wall $$cell || exit 1; done
	$(VERILATOR) --lint-only -Wall --timescale-override 1ps/1ps --top-module acq_top tb/sim/lint.vlt $(INFRA_TOP) \
	  $(INFRA_CORE) tb/sim/ecp5_prims.v

infra-test: infra-test-libcells infra-test-fifo infra-test-sram infra-test-usb infra-test-usb-rules infra-test-top

infra-test-libcells:
	@mkdir -p $(INFRA_BUILD)/libcells
	$(IVERILOG) -o $(INFRA_BUILD)/libcells/tb.vvp $(INFRA_TB)/tb_libcells.v $(INFRA_CELLS)
	$(call infra_run,vvp -n $(INFRA_BUILD)/libcells/tb.vvp,$(INFRA_BUILD)/libcells/test.log)

infra-test-fifo:
	@mkdir -p $(INFRA_BUILD)/fifo
	$(IVERILOG) -o $(INFRA_BUILD)/fifo/tb.vvp $(INFRA_TB)/tb_async_fifo.v $(INFRA_CROSS)
	$(call infra_run,vvp -n $(INFRA_BUILD)/fifo/tb.vvp,$(INFRA_BUILD)/fifo/test.log)

infra-test-sram:
	@mkdir -p $(INFRA_BUILD)/sram
	$(IVERILOG) -o $(INFRA_BUILD)/sram/tb.vvp $(INFRA_TB)/tb_sram_ctrl.v tb/sim/zbt_sram.v $(INFRA_CTRL)
	$(call infra_run,vvp -n $(INFRA_BUILD)/sram/tb.vvp,$(INFRA_BUILD)/sram/test.log)

infra-test-usb:
	@mkdir -p $(INFRA_BUILD)/usb
	$(IVERILOG) -o $(INFRA_BUILD)/usb/tb.vvp $(INFRA_TB)/tb_usb_bridge.v $(INFRA_USB)
	$(call infra_run,vvp -n $(INFRA_BUILD)/usb/tb.vvp,$(INFRA_BUILD)/usb/test.log)

# The split case lands a usb reset 1 ns before an edge with 2 ns more route
# to the I/O cells than to the bridge's own flops.
INFRA_USB_RULES := cut_usb cut_usb+early cut_core+early lock+early pin stop_withdraw rate \
                   stress+seed=1 stress_all+seed=2 split+route=2000

infra-test-usb-rules:
	@mkdir -p $(INFRA_BUILD)/usb_rules
	$(IVERILOG) -o $(INFRA_BUILD)/usb_rules/tb.vvp $(INFRA_TB)/tb_usb_rules.v $(INFRA_USB)
	@status=0; for run in $(INFRA_USB_RULES); do \
	  args=$$(echo "+test=$$run" | sed 's/+\([a-z]\)/ +\1/g; s/^ //'); log=$(INFRA_BUILD)/usb_rules/$$(echo $$run | tr '+=' '__').log; \
	  vvp -n $(INFRA_BUILD)/usb_rules/tb.vvp $$args > $$log 2>&1 || status=1; \
	  printf '%-22s %s\n' "$$run" "$$(grep -E 'passed, [0-9]+ failed' $$log || echo 'no result line')"; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAILED: $(INFRA_BUILD)/usb_rules"; exit 1; fi

# top level through the ECP5 models, at the nominal clocks and two other
# ratios, and a short four-state run
infra-test-top:
	@mkdir -p $(INFRA_BUILD)/top_sim
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_infra_top \
	  -Mdir $(INFRA_BUILD)/top_sim/obj $(INFRA_TB)/tb_infra_top.sv $(INFRA_SIM) $(INFRA_TOP) \
	  $(INFRA_TB)/acq_core.v > $(INFRA_BUILD)/top_sim/build.log 2>&1 \
	  || { tail -20 $(INFRA_BUILD)/top_sim/build.log; exit 1; }
	$(call infra_run,$(INFRA_BUILD)/top_sim/obj/Vtb_infra_top,$(INFRA_BUILD)/top_sim/nominal.log)
	$(call infra_run,$(INFRA_BUILD)/top_sim/obj/Vtb_infra_top +sram_period_ps=12500 +core_period_ps=19000,$(INFRA_BUILD)/top_sim/slow_sram.log)
	$(call infra_run,$(INFRA_BUILD)/top_sim/obj/Vtb_infra_top +sram_period_ps=9000 +core_period_ps=24000,$(INFRA_BUILD)/top_sim/slow_core.log)
	$(IVERILOG) -o $(INFRA_BUILD)/top_sim/four_state.vvp $(INFRA_TB)/tb_infra_top.sv $(INFRA_SIM) \
	  $(INFRA_TOP) $(INFRA_TB)/acq_core.v
	$(call infra_run,vvp -n $(INFRA_BUILD)/top_sim/four_state.vvp +run_us=100,$(INFRA_BUILD)/top_sim/four_state.log)

# pin plan: regenerate and compare with the committed files
infra-pins:
	$(PYTHON) flow/gen_pins.py --lpf constraints/acq_top.lpf --rst doc/pins.rst

infra-pins-check:
	@mkdir -p $(INFRA_BUILD)/pins
	$(PYTHON) flow/gen_pins.py --lpf $(INFRA_BUILD)/pins/acq_top.lpf --rst $(INFRA_BUILD)/pins/pins.rst
	diff -u constraints/acq_top.lpf $(INFRA_BUILD)/pins/acq_top.lpf
	diff -u doc/pins.rst $(INFRA_BUILD)/pins/pins.rst

# synthesis of acq_top and packing: every I/O register must land in an I/O cell
infra-pack: infra-pins-check
	@mkdir -p $(INFRA_BUILD)/pack
	yosys -q -l $(INFRA_BUILD)/pack/synth.log -p "read_verilog $(INFRA_TOP) $(INFRA_CORE); \
	  synth_ecp5 -top acq_top -json $(INFRA_BUILD)/pack/acq_top.json" > /dev/null
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(INFRA_BUILD)/pack/acq_top.json \
	  --lpf constraints/acq_top.lpf --pack-only --write $(INFRA_BUILD)/pack/packed.json \
	  > $(INFRA_BUILD)/pack/pack.log 2>&1 || { tail -20 $(INFRA_BUILD)/pack/pack.log; exit 1; }
	$(PYTHON) $(INFRA_TB)/check_iologic.py $(INFRA_BUILD)/pack/packed.json

# acq_sram_ctrl alone, SRAM side a third above 98.304 MHz, seeds side by side
INFRA_OOC_SEEDS ?= 1 2 3

infra-ooc:
	@mkdir -p $(INFRA_BUILD)/ooc
	yosys -q -l $(INFRA_BUILD)/ooc/synth.log -p "read_verilog $(INFRA_CTRL); \
	  synth_ecp5 -nowidelut -top acq_sram_ctrl -json $(INFRA_BUILD)/ooc/ctrl.json" > /dev/null
	printf 'ctx.addClock("clk_sram", 130)\nctx.addClock("clk_core", 65)\n' > $(INFRA_BUILD)/ooc/clocks.py
	status=0; pids=; for seed in $(INFRA_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $$seed \
	    --json $(INFRA_BUILD)/ooc/ctrl.json --pre-pack $(INFRA_BUILD)/ooc/clocks.py \
	    --report $(INFRA_BUILD)/ooc/report$$seed.json --detailed-timing-report \
	    > $(INFRA_BUILD)/ooc/pnr$$seed.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(INFRA_OOC_SEEDS); do echo "seed $$seed:"; grep -E 'Max frequency|ERROR' $(INFRA_BUILD)/ooc/pnr$$seed.log | tail -2; done; \
	exit $$status

# acq_usb_bridge alone, core side at 65 MHz and usb side a third above 66.67 MHz, seeds side by
# side. The half-cycle path from usb_txe_n_f starts at a port here, so only make pnr times it.
USB_OOC_SEEDS ?= 1 2

usb-ooc:
	@mkdir -p $(INFRA_BUILD)/usb_ooc
	yosys -q -l $(INFRA_BUILD)/usb_ooc/synth.log -p "read_verilog $(INFRA_USB); \
	  synth_ecp5 -nowidelut -top acq_usb_bridge -json $(INFRA_BUILD)/usb_ooc/bridge.json" > /dev/null
	printf 'ctx.addClock("clk_core", 65)\nctx.addClock("clk_usb", 88.9)\n' > $(INFRA_BUILD)/usb_ooc/clocks.py
	status=0; pids=; for seed in $(USB_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $$seed \
	    --json $(INFRA_BUILD)/usb_ooc/bridge.json --pre-pack $(INFRA_BUILD)/usb_ooc/clocks.py \
	    --report $(INFRA_BUILD)/usb_ooc/report$$seed.json --detailed-timing-report \
	    > $(INFRA_BUILD)/usb_ooc/pnr$$seed.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(USB_OOC_SEEDS); do echo "seed $$seed:"; grep -E 'Max frequency|ERROR' $(INFRA_BUILD)/usb_ooc/pnr$$seed.log | tail -2; done; \
	exit $$status

# whole device with the core stand-in, placed and routed (outside CI)
infra-pnr: infra-pack
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json $(INFRA_BUILD)/pack/acq_top.json \
	  --lpf constraints/acq_top.lpf --textcfg $(INFRA_BUILD)/pack/acq_top.config \
	  > $(INFRA_BUILD)/pack/pnr.log 2>&1 || { grep -E 'Max freq|ERROR' $(INFRA_BUILD)/pack/pnr.log; exit 1; }
	grep -E 'Max frequency' $(INFRA_BUILD)/pack/pnr.log | tail -4

# each check above must fail on a copy with a planted bug
infra-selftest:
	$(call infra_run,$(PYTHON) $(INFRA_TB)/selftest.py $(INFRA_BUILD)/selftest,$(INFRA_BUILD)/selftest.log)

