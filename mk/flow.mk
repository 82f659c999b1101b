# Lint, synthesis, packing and place and route of the whole device

RTL_FILES := $(sort $(wildcard rtl/core/*.v rtl/fpga/*.v))
RTL_INCLUDES := $(sort $(wildcard rtl/core/*.vh))
SIM_PRIMITIVES := $(sort $(wildcard tb/sim/*.v))
TOP := acq_top
LPF := constraints/acq_top.lpf
DEVICE_ARGS := --85k --package CABGA756 --speed 8
SEED ?= 1
OTHER_SEEDS ?= 2 3 4
NEXTPNR_PLACER ?= static

# Periods of the LPF frequencies, under nextpnr's names for the clock nets
CROSSING_PERIODS := --period '$$glbnet$$clk_core=20.345' --period '$$glbnet$$clk_sram=10.173' \
  --period '$$glbnet$$adc_clk$$TRELLIS_IO_IN=122.07' --period '$$glbnet$$usb_clk$$TRELLIS_IO_IN=15.0'

SYNTH_DIR := $(BUILD)/synth
PACK_DIR := $(BUILD)/pack
PNR_DIR := $(BUILD)/pnr

.PHONY: lint lint-core lint-top synth resources pack pnr pnr-seeds bitstream placement flow-selftest

lint: lint-core lint-top

lint-core:
	verilator --lint-only -Wall -Irtl/core --top-module acq_core $(RTL_FILES)

lint-top:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/core --top-module $(TOP) tb/sim/lint.vlt $(RTL_FILES) $(SIM_PRIMITIVES)

synth: $(SYNTH_DIR)/.dir
	$(PYTHON) flow/stamp.py $(SYNTH_DIR)/stamp --inputs $(RTL_FILES) $(RTL_INCLUDES) flow/synth.tcl \
	  --outputs $(SYNTH_DIR)/$(TOP).json $(SYNTH_DIR)/stat.json -- \
	  env SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

resources: synth
	$(PYTHON) flow/check_resources.py $(SYNTH_DIR)/stat.json --summary $(SYNTH_DIR)/resources.md

pack: synth $(PACK_DIR)/.dir
	$(PYTHON) flow/stamp.py $(PACK_DIR)/stamp --inputs $(SYNTH_DIR)/$(TOP).json $(LPF) \
	  --outputs $(PACK_DIR)/pack.log $(PACK_DIR)/packed.json -- \
	  sh -c 'nextpnr-ecp5 $(DEVICE_ARGS) --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) --pack-only \
	    --write $(PACK_DIR)/packed.json --log $(PACK_DIR)/pack.log.tmp > /dev/null \
	    && mv $(PACK_DIR)/pack.log.tmp $(PACK_DIR)/pack.log'
	$(PYTHON) flow/check_pack.py $(PACK_DIR)/pack.log --min-iologic 102
	$(PYTHON) tb/unit/infra/check_iologic.py $(PACK_DIR)/packed.json
	$(PYTHON) flow/check_io.py $(PACK_DIR)/packed.json

# Full-size place and route, four seeds side by side (outside CI), each judged on setup,
# hold (mk/hold.mk), the FIFO data paths and the falling-edge paths (mk/pnr_fifo.mk). The verdict runs even when
# a seed's hold or FIFO check fails.
pnr: synth $(PNR_DIR)/.dir
	$(MAKE) -j4 $(foreach s,$(SEED) $(OTHER_SEEDS),$(PNR_DIR)/seed$(s)/done)
	-$(MAKE) -k -j4 $(foreach s,$(SEED) $(OTHER_SEEDS),$(PNR_DIR)/seed$(s)/hold.done $(PNR_DIR)/seed$(s)/fifo.done \
	  $(PNR_DIR)/seed$(s)/txe.done)
	$(PYTHON) flow/pnr_report.py --committed $(SEED) --expect-clocks 4 --out $(PNR_DIR)/summary.md \
	  $(foreach s,$(SEED) $(OTHER_SEEDS),$(s)=$(PNR_DIR)/seed$(s)/report.json --hold $(s)=$(PNR_DIR)/seed$(s)/hold.json \
	    --fifo $(s)=$(PNR_DIR)/seed$(s)/fifo.json --txe $(s)=$(PNR_DIR)/seed$(s)/txe.json)
	$(PYTHON) flow/crossings.py $(PNR_DIR)/seed$(SEED)/report.json $(PNR_DIR)/seed$(SEED)/routed.json \
	  --out $(PNR_DIR)/crossings.md $(CROSSING_PERIODS)

$(PNR_DIR)/seed%/done: $(SYNTH_DIR)/$(TOP).json $(LPF)
	mkdir -p $(PNR_DIR)/seed$*
	$(PYTHON) flow/stamp.py $(PNR_DIR)/seed$*/stamp --inputs $(SYNTH_DIR)/$(TOP).json $(LPF) \
	  --outputs $(PNR_DIR)/seed$*/report.json $(PNR_DIR)/seed$*/$(TOP).config $(PNR_DIR)/seed$*/routed.sdf -- \
	  nextpnr-ecp5 $(DEVICE_ARGS) --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) \
	    --seed $* --placer $(NEXTPNR_PLACER) --report $(PNR_DIR)/seed$*/report.json \
	    --detailed-timing-report --write $(PNR_DIR)/seed$*/routed.json --sdf $(PNR_DIR)/seed$*/routed.sdf \
	    --textcfg $(PNR_DIR)/seed$*/$(TOP).config --log $(PNR_DIR)/seed$*/nextpnr.log
	touch $@

bitstream: pnr
	ecppack --compress $(PNR_DIR)/seed$(SEED)/$(TOP).config $(PNR_DIR)/$(TOP).bit
	@echo "bitstream of seed $(SEED): $$(stat -c %s $(PNR_DIR)/$(TOP).bit) bytes"

placement: pnr
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/placement.png
	@echo "placement picture of seed $(SEED): $(PNR_DIR)/placement.png"

flow-selftest:
	$(PYTHON) flow/tests/run_selftest.py

%/.dir:
	mkdir -p $(@D) && touch $@
