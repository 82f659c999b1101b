# Streaming transforms: twiddle table, lint, unit test, planted faults, out-of-context runs

FFT_BUILD := $(BUILD)/fft
FFT_TB := tb/unit/fft
FFT_VERILATOR ?= verilator
FFT_CXXFLAGS := -O1 -std=c++17
FFT_JOBS ?= 2

FFT_RTL := $(addprefix rtl/core/,acq_fft_dif.v acq_ifft_dit.v acq_fft_bfly.v acq_fft_addsub.v \
           acq_fft_cmul.v acq_fft_w8mul.v acq_fft_jmul.v acq_fft_twrom.v)
FFT_INCLUDE := rtl/core/acq_twiddle.vh

# The macro wrapper once it exists, the behavioural model until then
# (FFT_SRAM_MODEL=1 forces the model)
ifeq ($(FFT_SRAM_MODEL),1)
FFT_SRAM := $(FFT_TB)/sram_model.v
else
FFT_SRAM := $(firstword $(wildcard rtl/fpga/acq_sram_1r1w.v) $(FFT_TB)/sram_model.v)
endif

# The project's reference model is compared as well
FFT_MODEL_LIB := $(BUILD)/model/libacqmodel.a

.PHONY: fft-twiddle fft-lint fft-test fft-xcheck fft-mutants fft-synth fft-ooc

# Generated table must match its generator
fft-twiddle:
	@mkdir -p $(FFT_BUILD)
	$(PYTHON) flow/gen_twiddle.py $(FFT_BUILD)/acq_twiddle.vh
	diff -u $(FFT_INCLUDE) $(FFT_BUILD)/acq_twiddle.vh

fft-lint:
	$(FFT_VERILATOR) --lint-only -Wall -Irtl/core --top-module acq_fft_dif $(FFT_RTL) $(FFT_TB)/sram_model.v
	$(FFT_VERILATOR) --lint-only -Wall -Irtl/core --top-module acq_ifft_dit $(FFT_RTL) $(FFT_TB)/sram_model.v

# Unit test; FFT_RTL_DIR points it at another copy of the RTL
FFT_RTL_DIR ?= rtl/core
FFT_TB_BUILD ?= $(FFT_BUILD)/tb
FFT_TB_SOURCES := $(patsubst rtl/core/%,$(FFT_RTL_DIR)/%,$(FFT_RTL)) $(FFT_SRAM) $(FFT_TB)/tb_fft.v

$(FFT_TB_BUILD)/fft_tb: $(FFT_TB_SOURCES) $(FFT_RTL_DIR)/acq_twiddle.vh $(FFT_TB)/fft_tb.cpp $(FFT_MODEL_LIB)
	@mkdir -p $(FFT_TB_BUILD)
	$(FFT_VERILATOR) --cc --exe --build -j $(FFT_JOBS) -Wno-fatal -Wno-lint --x-assign unique --x-initial unique \
	    -I$(FFT_RTL_DIR) --top-module tb_fft --Mdir $(FFT_TB_BUILD)/obj -o $(abspath $@) \
	    -CFLAGS "$(FFT_CXXFLAGS) -DFFT_WITH_MODEL -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(FFT_MODEL_LIB))" \
	    $(FFT_TB_SOURCES) $(abspath $(FFT_TB)/fft_tb.cpp) >$(FFT_TB_BUILD)/build.log

fft-test: $(FFT_TB_BUILD)/fft_tb
	timeout 110 $(FFT_TB_BUILD)/fft_tb --seed=$(or $(FFT_SEED),1)

# Four-state run in Icarus: no unknown control output after reset
fft-xcheck:
	@mkdir -p $(FFT_BUILD)
	iverilog -g2005 -I$(FFT_RTL_DIR) -s tb_fft_xcheck -o $(FFT_BUILD)/xcheck.vvp \
	    $(FFT_TB)/tb_fft_xcheck.v $(patsubst rtl/core/%,$(FFT_RTL_DIR)/%,$(FFT_RTL)) $(FFT_SRAM)
	timeout 110 vvp -n $(FFT_BUILD)/xcheck.vvp > $(FFT_BUILD)/xcheck.log
	@tail -2 $(FFT_BUILD)/xcheck.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(FFT_BUILD)/xcheck.log

# Planted faults: the unit test must fail on each copy
FFT_MUTANTS := rounding mask twiddle
FFT_MUTANT_EDIT_rounding := acq_fft_addsub.v s/a_ext + b_ext + {11'd0, scale};/a_ext + b_ext;/
FFT_MUTANT_EDIT_mask := acq_fft_bfly.v s/mask = in_first ? mask_in : mask_q;/mask = mask_in;/
FFT_MUTANT_EDIT_twiddle := acq_fft_cmul.v s/w2_sum <= tw_re + tw_im;/w2_sum <= tw_re - tw_im;/

fft-mutants: $(FFT_MODEL_LIB)
	@for name in $(FFT_MUTANTS); do \
	    case $$name in \
	        rounding) edit="$(FFT_MUTANT_EDIT_rounding)";; \
	        mask) edit="$(FFT_MUTANT_EDIT_mask)";; \
	        twiddle) edit="$(FFT_MUTANT_EDIT_twiddle)";; \
	    esac; \
	    dir=$(FFT_BUILD)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp rtl/core/acq_fft_*.v rtl/core/acq_ifft_dit.v $(FFT_INCLUDE) $$dir/rtl/; \
	    file=$${edit%% *}; expression=$${edit#* }; \
	    sed -i "$$expression" $$dir/rtl/$$file; \
	    if cmp -s rtl/core/$$file $$dir/rtl/$$file; then echo "mutant $$name: edit did not apply"; exit 1; fi; \
	    $(MAKE) --no-print-directory FFT_RTL_DIR=$$dir/rtl FFT_TB_BUILD=$$dir $$dir/fft_tb || exit 1; \
	    if $$dir/fft_tb > $$dir/run.log 2>&1; then echo "mutant $$name: not caught"; exit 1; fi; \
	    echo "mutant $$name: caught, $$(tail -1 $$dir/run.log)"; \
	done

# Synthesis and out-of-context place and route of each transform at 65 MHz
FFT_OOC := $(FFT_BUILD)/ooc
FFT_OOC_SEED ?= 1
FFT_OOC_FREQ ?= 65
FFT_OOC_TOPS ?= acq_fft_dif acq_ifft_dit
FFT_MULT_LIMIT := 24

fft-synth:
	@mkdir -p $(FFT_OOC)
	for top in $(FFT_OOC_TOPS); do \
	    yosys -q -l $(FFT_OOC)/$$top.synth.log -p "read_verilog -DSYNTHESIS -Irtl/core $(FFT_RTL) $(FFT_SRAM); \
	        synth_ecp5 -top $$top -json $(FFT_OOC)/$$top.json; tee -q -o $(FFT_OOC)/$$top.stat stat" || exit 1; \
	    mults=$$(awk '$$2 == "MULT18X18D" {print $$1}' $(FFT_OOC)/$$top.stat); \
	    echo "$$top: $${mults:-0} MULT18X18D (limit $(FFT_MULT_LIMIT))"; \
	    test "$${mults:-0}" -le $(FFT_MULT_LIMIT) || exit 1; \
	done

fft-ooc: fft-synth
	for top in $(FFT_OOC_TOPS); do \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(FFT_OOC_FREQ) --seed $(FFT_OOC_SEED) \
	        --json $(FFT_OOC)/$$top.json --report $(FFT_OOC)/$$top.report.json -l $(FFT_OOC)/$$top.pnr.log \
	        >/dev/null 2>&1 || { echo "$$top: place and route failed"; exit 1; }; \
	    grep "Max frequency for clock" $(FFT_OOC)/$$top.pnr.log | tail -1; \
	done
