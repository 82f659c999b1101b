# Netlist smoke test: the synthesized acq_top under the top-level testbench

NETLIST_DIR ?= $(BUILD)/netlist
NETLIST_TB := $(NETLIST_DIR)/toptb
NETLIST_BIN := $(NETLIST_TB)/obj/Vtb_top
NETLIST_TESTS ?= registers single_pass
NETLIST_TIMEOUT ?= 7200
NETLIST_JOBS ?= 3

# sed expression applied to the written netlist, to show that the test fails
# on a bad one; it needs its own NETLIST_DIR
NETLIST_FAULT ?=

# A copy of yosys's ECP5 cell library without the cells that ecp5_blocks.v
# models: DP16KD is only a black box there, and the tristate test in
# TRELLIS_IO is not supported by Verilator
YOSYS_LIB := $(shell yosys-config --datdir 2>/dev/null)/lattice
NETLIST_LIB := $(NETLIST_DIR)/cells
NETLIST_LIB_FILES := cells_sim_ecp5.v common_sim.vh ccu2c_sim.vh
NETLIST_LIB_DROP := DP16KD TRELLIS_IO
NETLIST_CELLS := $(NETLIST_LIB)/cells_sim_ecp5.v

# The RTL testbench's PLL, forwarded-clock and input-delay models. Its other
# primitive models would clash with the yosys cells of the same names.
NETLIST_TB_PRIMITIVES := EHXPLLL ODDRX1F DELAYG

NETLIST_DESIGN := $(NETLIST_DIR)/acq_top_netlist.v $(NETLIST_DIR)/acq_top_taps.v \
  $(NETLIST_DIR)/tb_primitives.v tb/netlist/ecp5_blocks.v $(NETLIST_CELLS)

NETLIST_TAPS := -DTOPTB_ACCUM=dut.accum -DTOPTB_SRAM_CTRL=dut.sram_ctrl -DTOPTB_CAPTURE=dut.capture \
  -DTOPTB_LANE0=dut.lane0 -DTOPTB_LANE1=dut.lane1 '-DTOPTB_DQ_OE=(!dut.io.dq_hiz)' -DTOPTB_NO_BOARD_TAPS

.PHONY: netlist-smoke netlist-build

# The testbench build makes the files of NETLIST_DESIGN by the rules below.
# They are replaced only when their content changes, so that an edit of this
# file does not cost a new Verilator build.
NETLIST_UPDATE = cmp -s $@.tmp $@ && rm -f $@.tmp || mv $@.tmp $@

netlist-smoke: netlist-build
	$(PYTHON) tb/top/run_tests.py --bin $(NETLIST_BIN) --out $(NETLIST_DIR)/runs --set smoke \
	  --only $(NETLIST_TESTS) --jobs $(NETLIST_JOBS) --timeout $(NETLIST_TIMEOUT)

netlist-build: synth
ifneq ($(NETLIST_FAULT),)
	@test "$(abspath $(NETLIST_DIR))" != "$(abspath $(BUILD)/netlist)" || \
	  { echo "netlist: NETLIST_FAULT needs a NETLIST_DIR of its own"; exit 1; }
endif
	$(MAKE) toptb-build TOPTB_BUILD=$(NETLIST_TB) TOPTB_JOBS=$(NETLIST_JOBS) TOPTB_DESIGN="$(NETLIST_DESIGN)" \
	  TOPTB_TAPS="$(NETLIST_TAPS)" TOPTB_VERILATOR="$(TOPTB_VERILATOR) -I$(NETLIST_LIB) -DNO_INCLUDES"

# Output registers of the I/O cells become their own type, which keeps the pad delay
$(NETLIST_DIR)/acq_top_netlist.v: $(SYNTH_DIR)/$(TOP).json mk/netlist.mk
	@mkdir -p $(@D)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; \
	  select -assert-min 1 t:TRELLIS_FF a:ioff_dir=output %i; \
	  chtype -set TRELLIS_FF_IO_OUT t:TRELLIS_FF a:ioff_dir=output %i; \
	  rename $(TOP) $(TOP)_netlist; \
	  write_verilog -noattr $@.tmp"
ifneq ($(NETLIST_FAULT),)
	sed -e '$(NETLIST_FAULT)' $@.tmp > $@.fault
	if cmp -s $@.tmp $@.fault; then echo "netlist: NETLIST_FAULT changes nothing"; exit 1; fi
	mv $@.fault $@.tmp
endif
	$(NETLIST_UPDATE)

$(NETLIST_DIR)/acq_top_taps.v: $(SYNTH_DIR)/$(TOP).json tb/netlist/netlist_taps.py
	@mkdir -p $(@D)
	$(PYTHON) tb/netlist/netlist_taps.py $< --out $@.tmp
	$(NETLIST_UPDATE)

$(NETLIST_DIR)/tb_primitives.v: tb/sim/ecp5_prims.v mk/netlist.mk
	@mkdir -p $(@D)
	echo '`timescale 1ps/1ps' > $@.tmp
	for cell in $(NETLIST_TB_PRIMITIVES); do \
	  awk -v cell=$$cell '$$1 == "module" && $$2 == cell { on = 1 } on { print } on && /^endmodule/ { on = 0 }' $< > $@.cell; \
	  grep -q "^module $$cell" $@.cell || { echo "netlist: no $$cell model in $<"; exit 1; }; \
	  cat $@.cell >> $@.tmp; \
	done
	rm -f $@.cell
	$(NETLIST_UPDATE)

$(NETLIST_CELLS): $(addprefix $(YOSYS_LIB)/,$(NETLIST_LIB_FILES)) mk/netlist.mk
	@mkdir -p $(@D)
	for file in $(NETLIST_LIB_FILES); do \
	  test -f $(YOSYS_LIB)/$$file || { echo "netlist: $(YOSYS_LIB)/$$file not found"; exit 1; }; \
	  awk -v drop="$(NETLIST_LIB_DROP)" \
	    'BEGIN { count = split(drop, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 } \
	    /^\(\*/ && !off { pending = pending $$0 "\n"; next } \
	    /^module / { name = $$2; sub(/[(#].*/, "", name); if (name in skip) { off = 1; pending = "" } } \
	    !off { printf "%s", pending; pending = ""; print } \
	    off && /^endmodule/ { off = 0 }' $(YOSYS_LIB)/$$file > $(@D)/$$file.tmp; \
	  cmp -s $(@D)/$$file.tmp $(@D)/$$file && rm -f $(@D)/$$file.tmp || mv $(@D)/$$file.tmp $(@D)/$$file; \
	done
	for cell in $(NETLIST_LIB_DROP); do \
	  ! grep -q "^module $$cell\b" $(addprefix $(@D)/,$(NETLIST_LIB_FILES)) || { echo "netlist: $$cell not dropped"; exit 1; }; \
	done

# Block RAM and multiplier models against the RTL they stand in for. Every
# wrapper configuration and inferred shape is synthesized alone, and its
# netlist runs beside its RTL in Icarus. The design's own netlist supplies
# the list of cell configurations that the cases must cover.
NETLIST_CELLS_DIR ?= $(BUILD)/netlist-cells
NETLIST_CELLS_JOBS ?= 3
NETLIST_CELLS_CHECK = $(PYTHON) tb/netlist/check_cells.py --out $(NETLIST_CELLS_DIR) --cells $(NETLIST_LIB) \
  --jobs $(NETLIST_CELLS_JOBS)

.PHONY: netlist-cells netlist-cells-selfcheck

netlist-cells: synth $(NETLIST_CELLS)
	$(NETLIST_CELLS_CHECK) --design $(SYNTH_DIR)/$(TOP).json

# Each planted fault in a copy of ecp5_blocks.v must make some case mismatch
netlist-cells-selfcheck: $(NETLIST_CELLS)
	$(NETLIST_CELLS_CHECK) --faults tb/netlist/cells_faults.tsv --cycles 3000
