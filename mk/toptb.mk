# Top-level testbench: Verilator around acq_top, checked against the reference model

TOPTB_BUILD := $(BUILD)/toptb
TOPTB_VERILATOR ?= verilator
TOPTB_JOBS ?= 2
TOPTB_CFLAGS ?= -O2
TOPTB_BIN := $(TOPTB_BUILD)/obj/Vtb_top

TOPTB_DESIGN := $(wildcard rtl/core/*.v) $(wildcard rtl/fpga/*.v) $(wildcard tb/sim/*.v)

# Overrides of the hierarchical taps, for example -DTOPTB_ACCUM=dut.u_core.u_accum
TOPTB_TAPS ?=

TOPTB_SV := tb/top/tb_top.sv tb/top/toptb_zbt_sram.sv tb/top/toptb_usb_fifo.sv
TOPTB_CPP := tb/top/toptb_bench.cpp tb/top/toptb_main.cpp tb/top/toptb_trace.cpp tb/top/toptb_bridge.cpp tb/top/toptb_trace_reset.cpp tb/top/toptb_spi.cpp tb/top/toptb_handoff.cpp tb/top/toptb_board.cpp
TOPTB_MODEL_OBJECTS := $(MODEL_LIB)

# Jerk term tests
TOPTB_CPP += tb/top/toptb_jerk.cpp

# Loss of PLL lock with a capture, a job or a trace shot in flight
TOPTB_CPP += tb/top/toptb_lock.cpp

# SPI frames across a reset release and a stopped usb_clk
TOPTB_CPP += tb/top/toptb_release.cpp

# Records cut by a usb reset and pushed again
TOPTB_CPP += tb/top/toptb_usb_cut.cpp

# Records finished on the pins through core, lock and pin resets, and the trace drain rate
TOPTB_CPP += tb/top/toptb_usb_finish.cpp

.PHONY: toptb-build toptb-smoke toptb-full

toptb-build: $(TOPTB_BIN)

$(TOPTB_BIN): $(TOPTB_SV) $(TOPTB_CPP) tb/top/toptb_bench.h $(TOPTB_DESIGN) $(TOPTB_MODEL_OBJECTS) mk/toptb.mk
	@mkdir -p $(TOPTB_BUILD)
	$(TOPTB_VERILATOR) --cc --exe --build --timing -j $(TOPTB_JOBS) \
	  --top-module tb_top -Mdir $(TOPTB_BUILD)/obj --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique -Wno-ZERODLY \
	  -Irtl/core -Irtl/fpga -Itb/sim $(TOPTB_TAPS) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	  -CFLAGS "$(TOPTB_CFLAGS) -MP -std=c++17 -I$(abspath model/include)" \
	  $(TOPTB_SV) $(TOPTB_DESIGN) $(abspath $(TOPTB_CPP)) $(abspath $(TOPTB_MODEL_OBJECTS)) \
	  > $(TOPTB_BUILD)/verilate.log 2>&1 || (tail -40 $(TOPTB_BUILD)/verilate.log; exit 1)
	@echo "$$(grep -c '%Warning' $(TOPTB_BUILD)/verilate.log) Verilator warnings in $(TOPTB_BUILD)/verilate.log"

toptb-smoke: $(TOPTB_BIN)
	$(PYTHON) tb/top/run_tests.py --bin $(TOPTB_BIN) --out $(TOPTB_BUILD)/smoke --set smoke --jobs $(TOPTB_JOBS)

toptb-full: $(TOPTB_BIN)
	$(PYTHON) tb/top/run_tests.py --bin $(TOPTB_BIN) --out $(TOPTB_BUILD)/full --set full --jobs $(TOPTB_JOBS)

# Line coverage of the RTL over the full set, outside CI
TOPTB_COV_BUILD := $(TOPTB_BUILD)/coverage
.PHONY: toptb-coverage

toptb-coverage:
	$(MAKE) toptb-build TOPTB_BUILD=$(TOPTB_COV_BUILD) TOPTB_VERILATOR="$(TOPTB_VERILATOR) --coverage-line"
	status=0; $(PYTHON) tb/top/run_tests.py --bin $(TOPTB_COV_BUILD)/obj/Vtb_top --out $(TOPTB_COV_BUILD)/runs \
	  --set full --jobs $(TOPTB_JOBS) --coverage || status=1; \
	verilator_coverage --write-info $(TOPTB_COV_BUILD)/rtl.info $(TOPTB_COV_BUILD)/runs/*.dat || status=1; \
	$(PYTHON) tb/top/coverage_report.py $(TOPTB_COV_BUILD)/rtl.info 90 || status=1; \
	exit $$status
