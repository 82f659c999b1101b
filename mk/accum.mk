# Banked accumulator and peak search: unit tests, lint and out-of-context timing

ACCUM_BUILD := $(BUILD)/accum
ACCUM_VERILATOR ?= verilator
ACCUM_VFLAGS := -O3 --x-assign unique --x-initial unique -Wno-fatal -CFLAGS "-O2 -std=c++17" --build -j 2
ACCUM_RTL := rtl/core/acq_accum.v
ACCUM_TB_RAM := tb/unit/accum/acq_sram_1r1w.v
ACCUM_PEAK_RTL := rtl/core/acq_peak.v rtl/core/acq_divider.v

.PHONY: accum-test peak-test accum-lint accum-ooc accum-peak-ooc

accum-lint:
	$(ACCUM_VERILATOR) --lint-only -Wall --top-module acq_accum $(ACCUM_RTL) $(ACCUM_TB_RAM)
	$(ACCUM_VERILATOR) --lint-only -Wall --top-module acq_accum $(ACCUM_RTL) rtl/fpga/acq_sram_1r1w.v
	$(ACCUM_VERILATOR) --lint-only -Wall --top-module acq_peak $(ACCUM_PEAK_RTL)

$(ACCUM_BUILD)/accum_tb/Vacq_accum: $(ACCUM_RTL) $(ACCUM_TB_RAM) tb/unit/accum/accum_tb.cpp
	@mkdir -p $(dir $@)
	$(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir $(dir $@) --top-module acq_accum \
		$(ACCUM_RTL) $(ACCUM_TB_RAM) $(abspath tb/unit/accum/accum_tb.cpp)

# The same test on the prototype macro wrapper, without the write trace
$(ACCUM_BUILD)/accum_fpga_tb/Vacq_accum: $(ACCUM_RTL) rtl/fpga/acq_sram_1r1w.v tb/unit/accum/accum_tb.cpp
	@mkdir -p $(dir $@)
	$(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir $(dir $@) --top-module acq_accum -CFLAGS -DACCUM_FPGA_WRAPPER \
		$(ACCUM_RTL) rtl/fpga/acq_sram_1r1w.v $(abspath tb/unit/accum/accum_tb.cpp)

accum-test: $(ACCUM_BUILD)/accum_tb/Vacq_accum $(ACCUM_BUILD)/accum_fpga_tb/Vacq_accum
	timeout 180 $< +verilator+rand+reset+2 +verilator+seed+11
	timeout 180 $(ACCUM_BUILD)/accum_fpga_tb/Vacq_accum +verilator+rand+reset+2 +verilator+seed+12

# The peak search test also compares with the reference model's functions
ACCUM_MODEL_LIB := $(BUILD)/model/libacqmodel.a

$(ACCUM_BUILD)/peak_tb/Vacq_peak: $(ACCUM_PEAK_RTL) tb/unit/peak/peak_tb.cpp model/include/acq_model.h $(ACCUM_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir $(dir $@) --top-module acq_peak \
		-CFLAGS -I$(abspath model/include) -LDFLAGS $(abspath $(ACCUM_MODEL_LIB)) \
		$(ACCUM_PEAK_RTL) $(abspath tb/unit/peak/peak_tb.cpp)

peak-test: $(ACCUM_BUILD)/peak_tb/Vacq_peak
	timeout 180 $< +verilator+rand+reset+2 +verilator+seed+13

# Out-of-context timing at 65 MHz, a third above the core clock
ACCUM_OOC_FREQ ?= 65
ACCUM_DEVICE := --85k --package CABGA756 --speed 8

ACCUM_YOSYS = yosys -q -l $(basename $@).yosys.log -p "read_verilog $^; \
	synth_ecp5 -top $(notdir $(basename $@)) -json $@; tee -o $(basename $@).stat.txt stat"

$(ACCUM_BUILD)/ooc/acq_accum.json: $(ACCUM_RTL) rtl/fpga/acq_sram_1r1w.v
	@mkdir -p $(dir $@)
	$(ACCUM_YOSYS)

$(ACCUM_BUILD)/ooc/acq_peak.json: $(ACCUM_PEAK_RTL)
	@mkdir -p $(dir $@)
	$(ACCUM_YOSYS)

$(ACCUM_BUILD)/ooc/%.report.json: $(ACCUM_BUILD)/ooc/%.json
	nextpnr-ecp5 $(ACCUM_DEVICE) --out-of-context --json $< --freq $(ACCUM_OOC_FREQ) \
		--report $@ --detailed-timing-report --log $(ACCUM_BUILD)/ooc/$*.nextpnr.log > /dev/null

.PRECIOUS: $(ACCUM_BUILD)/ooc/%.json

accum-ooc: $(ACCUM_BUILD)/ooc/acq_accum.report.json
	grep -E "TRELLIS_(COMB|FF):|DP16KD:|MULT18X18D:|Max frequency" $(ACCUM_BUILD)/ooc/acq_accum.nextpnr.log | tail -5

accum-peak-ooc: $(ACCUM_BUILD)/ooc/acq_peak.report.json
	grep -E "TRELLIS_(COMB|FF):|DP16KD:|MULT18X18D:|Max frequency" $(ACCUM_BUILD)/ooc/acq_peak.nextpnr.log | tail -5

# Planted faults: every one must make its unit test fail
ACCUM_MUTANTS := accum_forward accum_interlock accum_clear accum_conflict accum_saturate accum_early_scan \
	accum_held_blocks accum_later_start accum_clear_accept accum_skid accum_one_port \
	accum_live_walk accum_live_walk_wait accum_walk_any_update accum_walk_early_load \
	peak_tie peak_zone peak_clamp peak_checksum peak_sort_tie

ACCUM_MUTANT_FILE_accum_forward := acq_accum.v
ACCUM_MUTANT_SED_accum_forward := s|forward1 <= op_valid & v1 & (op_index == index1);|forward1 <= 1'b0;|
ACCUM_MUTANT_FILE_accum_interlock := acq_accum.v
ACCUM_MUTANT_SED_accum_interlock := s|pass_ok = (word\[F_TAG\] == cur_tag) \| row_cleared;|pass_ok = 1'b1;|
ACCUM_MUTANT_FILE_accum_clear := acq_accum.v
ACCUM_MUTANT_SED_accum_clear := s|sp3_hot\[bank\] <= clearing \| (|sp3_hot[bank] <= (|
ACCUM_MUTANT_FILE_accum_clear_accept := acq_accum.v
ACCUM_MUTANT_SED_accum_clear_accept := s|ready_q\[lane\]    <= ~skid_next \& ~clear_next;|ready_q[lane]    <= ~skid_next;|
ACCUM_MUTANT_FILE_accum_skid := acq_accum.v
ACCUM_MUTANT_SED_accum_skid := s|skid_word\[lane\*WORD +: WORD\] <= in_word|skid_word[lane*WORD +: WORD] <= head_word|
ACCUM_MUTANT_FILE_accum_conflict := acq_accum.v
ACCUM_MUTANT_SED_accum_conflict := s|assign grant\[1\] = eligible\[1\] & .*|assign grant[1] = eligible[1];|
ACCUM_MUTANT_FILE_accum_saturate := acq_accum.v
ACCUM_MUTANT_SED_accum_saturate := s|(sum\[18\] ? 18'h3ffff : sum\[17:0\])|sum[17:0]|
ACCUM_MUTANT_FILE_accum_early_scan := acq_accum.v
ACCUM_MUTANT_SED_accum_early_scan := s|row_ok <= ({1'b0, behind0} < done_rows0)|row_ok <= 1'b1; if (0) row_ok <= ({1'b0, behind0} < done_rows0)|
ACCUM_MUTANT_FILE_accum_held_blocks := acq_accum.v
ACCUM_MUTANT_SED_accum_held_blocks := s|~(eligible\[0\] & (head_bank|~(head_valid[0] \& (head_bank|
ACCUM_MUTANT_FILE_accum_later_start := acq_accum.v
ACCUM_MUTANT_SED_accum_later_start := s|wire \[10:0\] behind1 = next_row - start_row1;|wire [10:0] behind1 = next_row - scan_start;|
ACCUM_MUTANT_FILE_accum_one_port := acq_accum.v
ACCUM_MUTANT_SED_accum_one_port := s|assign grant\[1\] = eligible\[1\] & .*|assign grant[1] = eligible[1] \& ~eligible[0];|
ACCUM_MUTANT_FILE_accum_live_walk := acq_accum.v
ACCUM_MUTANT_SED_accum_live_walk := s|s_dmax    <= scan_dmax;|s_dmax    <= seg_dmax;|;s|s_dmin    <= scan_dmin;|s_dmin    <= seg_dmin;|
ACCUM_MUTANT_FILE_accum_live_walk_wait := acq_accum.v
ACCUM_MUTANT_SED_accum_live_walk_wait := s|scan_dmax <= pass_dmax;|scan_dmax <= seg_dmax;|;s|scan_dmin <= pass_dmin;|scan_dmin <= seg_dmin;|
ACCUM_MUTANT_FILE_accum_walk_any_update := acq_accum.v
ACCUM_MUTANT_SED_accum_walk_any_update := s|if (accept\[0\] && u_last\[0\]) begin|if (accept[0]) begin|
ACCUM_MUTANT_FILE_accum_walk_early_load := acq_accum.v
ACCUM_MUTANT_SED_accum_walk_early_load := s|if (scan_state == SC_WAIT && cooldown == 5'd0) begin|if (scan_state == SC_WAIT) begin|
ACCUM_MUTANT_FILE_peak_tie := acq_peak.v
ACCUM_MUTANT_SED_peak_tie := s|((b_best == best) & (b_row < best_row))|1'b0|
ACCUM_MUTANT_FILE_peak_zone := acq_peak.v
ACCUM_MUTANT_SED_peak_zone := s|(zone_distance >= 11'd2046)|(zone_distance >= 11'd2047)|
ACCUM_MUTANT_FILE_peak_clamp := acq_peak.v
ACCUM_MUTANT_SED_peak_clamp := s|div_quotient > 26'd128) ? 9'd128|div_quotient > 26'd255) ? 9'd255|
ACCUM_MUTANT_FILE_peak_checksum := acq_peak.v
ACCUM_MUTANT_SED_peak_checksum := s|rec_data\( *\)<= -checksum;|rec_data\1<= checksum;|
ACCUM_MUTANT_FILE_peak_sort_tie := acq_peak.v
ACCUM_MUTANT_SED_peak_sort_tie := s|(own\[ENTRY-1 -: 18\] >= res_best)|(own[ENTRY-1 -: 18] > res_best)|

.PHONY: accum-mutants
accum-mutants: $(foreach m,$(ACCUM_MUTANTS),$(ACCUM_BUILD)/mutants/$(m)/caught)
	@echo "$(words $(ACCUM_MUTANTS)) planted faults caught"

$(ACCUM_BUILD)/mutants/%/caught: $(ACCUM_RTL) $(ACCUM_PEAK_RTL) $(ACCUM_TB_RAM) tb/unit/accum/accum_tb.cpp tb/unit/peak/peak_tb.cpp $(ACCUM_MODEL_LIB)
	rm -rf $(ACCUM_BUILD)/mutants/$*
	mkdir -p $(ACCUM_BUILD)/mutants/$*/rtl
	cp $(ACCUM_RTL) $(ACCUM_PEAK_RTL) $(ACCUM_BUILD)/mutants/$*/rtl/
	sed -i -e "$(ACCUM_MUTANT_SED_$*)" $(ACCUM_BUILD)/mutants/$*/rtl/$(ACCUM_MUTANT_FILE_$*)
	! cmp -s rtl/core/$(ACCUM_MUTANT_FILE_$*) $(ACCUM_BUILD)/mutants/$*/rtl/$(ACCUM_MUTANT_FILE_$*)
	cd $(ACCUM_BUILD)/mutants/$* && if [ "$(findstring peak_,$*)" ]; then \
	  $(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir obj --top-module acq_peak \
	    -CFLAGS -I$(abspath model/include) -LDFLAGS $(abspath $(ACCUM_MODEL_LIB)) \
	    rtl/acq_peak.v rtl/acq_divider.v $(abspath tb/unit/peak/peak_tb.cpp) > build.log 2>&1; \
	else \
	  $(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir obj --top-module acq_accum \
	    rtl/acq_accum.v $(abspath $(ACCUM_TB_RAM)) $(abspath tb/unit/accum/accum_tb.cpp) > build.log 2>&1; \
	fi
	cd $(ACCUM_BUILD)/mutants/$* && if timeout 180 obj/V* > test.log 2>&1; then \
	  echo "planted fault $* was not caught"; exit 1; fi
	grep -q "^FAIL \(run\|acc_\)" $(ACCUM_BUILD)/mutants/$*/test.log
	@grep -m1 "^FAIL \(run\|acc_\)" $(ACCUM_BUILD)/mutants/$*/test.log | sed 's/^/$*: /'
	@tail -1 $(ACCUM_BUILD)/mutants/$*/test.log | sed 's/^/$*: /'
	touch $@

# Power probe against the model's source-2 trace items, on the lane test's snapshot
ACCUM_PROBE_SNAPSHOT := $(BUILD)/model/cases/lane_signal.snap
ACCUM_PROBE_TB := tb/unit/accum/accum_probe_tb.cpp
ACCUM_PROBE_DEPS := $(ACCUM_PROBE_TB) model/include/acq_model.h model/include/acq_trace.h $(ACCUM_MODEL_LIB)
accum_probe_verilate = $(ACCUM_VERILATOR) --cc --exe $(ACCUM_VFLAGS) --Mdir $(1) --top-module acq_accum \
	-CFLAGS "-I$(abspath model/include) $(2)" -LDFLAGS $(abspath $(ACCUM_MODEL_LIB)) \
	$(3) $(abspath $(ACCUM_TB_RAM)) $(abspath $(ACCUM_PROBE_TB)) > $(1)/build.log

$(ACCUM_BUILD)/probe_tb/Vacq_accum: $(ACCUM_RTL) $(ACCUM_TB_RAM) $(ACCUM_PROBE_DEPS)
	@mkdir -p $(dir $@)
	$(call accum_probe_verilate,$(dir $@),,$(ACCUM_RTL))

.PHONY: accum-probe accum-probe-selfcheck

accum-probe: $(ACCUM_BUILD)/probe_tb/Vacq_accum $(ACCUM_PROBE_SNAPSHOT)
	timeout 180 $< $(ACCUM_PROBE_SNAPSHOT) +verilator+rand+reset+2 +verilator+seed+14

# Every check of the probe test must fail on a planted fault (outside CI): testbench faults in a
# -DPROBE_FAULTS build, probe faults in broken copies of acq_accum.v
ACCUM_PROBE_FAULTS := $(ACCUM_BUILD)/probe_faults/Vacq_accum
ACCUM_PROBE_BROKEN := scan clear repeat drop tag
ACCUM_PROBE_SED_scan := s/p2_valid    <= p1_valid;/p2_valid    <= p1_valid | {2{sp1_valid}};/
ACCUM_PROBE_SED_clear := s/p2_valid    <= p1_valid;/p2_valid    <= p1_valid | {2{clearing}};/
ACCUM_PROBE_SED_repeat := s/g_valid <= grant;/g_valid <= head_valid;/
ACCUM_PROBE_SED_drop := s/power_valid <= p2_valid;/power_valid <= p2_valid \& ~{stall_l1, stall_l0};/
ACCUM_PROBE_SED_tag := s/power_tag     <= p2_tag;/power_tag     <= {2{cur_tag}};/
ACCUM_PROBE_EXPECT_scan := lane 1 late: lane 0 one item per update taken
ACCUM_PROBE_EXPECT_clear := lane 1 late: probe silent through both clears
ACCUM_PROBE_EXPECT_repeat := lane 1 late: lane 0 no item repeated
ACCUM_PROBE_EXPECT_drop := lane 1 late: lane 0 no item dropped
ACCUM_PROBE_EXPECT_tag := lane 1 late: lane 0 pass tag 0
ACCUM_PROBE_FAULT_NAMES := model swap tag drop
ACCUM_PROBE_FAULT_EXPECT_model := lane 1 late: lane 0 power stream equals
ACCUM_PROBE_FAULT_EXPECT_swap := lane 1 late: lane 0 power stream equals
ACCUM_PROBE_FAULT_EXPECT_tag := lane 1 late: lane 0 pass tag 0
ACCUM_PROBE_FAULT_EXPECT_drop := lane 1 late: lane 0 no item dropped

$(ACCUM_PROBE_FAULTS): $(ACCUM_RTL) $(ACCUM_TB_RAM) $(ACCUM_PROBE_DEPS)
	@mkdir -p $(dir $@)
	$(call accum_probe_verilate,$(dir $@),-DPROBE_FAULTS,$(ACCUM_RTL))

$(ACCUM_BUILD)/probe_broken/%/Vacq_accum: $(ACCUM_RTL) $(ACCUM_TB_RAM) $(ACCUM_PROBE_DEPS)
	@mkdir -p $(dir $@)
	sed -e '$(ACCUM_PROBE_SED_$*)' $(ACCUM_RTL) > $(dir $@)acq_accum.v
	! cmp -s $(ACCUM_RTL) $(dir $@)acq_accum.v
	$(call accum_probe_verilate,$(dir $@),,$(dir $@)acq_accum.v)

accum-probe-selfcheck: $(ACCUM_PROBE_FAULTS) $(foreach b,$(ACCUM_PROBE_BROKEN),$(ACCUM_BUILD)/probe_broken/$(b)/Vacq_accum) $(ACCUM_PROBE_SNAPSHOT)
	@for fault in $(ACCUM_PROBE_FAULT_NAMES); do \
	    log=$(ACCUM_BUILD)/probe_faults/$$fault.log; \
	    timeout 180 $(ACCUM_PROBE_FAULTS) $(ACCUM_PROBE_SNAPSHOT) +fault=$$fault > $$log; \
	    if [ $$? -ne 1 ]; then echo "testbench fault $$fault was not caught"; exit 1; fi; \
	done
	$(foreach f,$(ACCUM_PROBE_FAULT_NAMES),grep -E '^FAIL .*$(ACCUM_PROBE_FAULT_EXPECT_$(f))' $(ACCUM_BUILD)/probe_faults/$(f).log &&) true
	@for broken in $(ACCUM_PROBE_BROKEN); do \
	    log=$(ACCUM_BUILD)/probe_broken/$$broken/test.log; \
	    timeout 180 $(ACCUM_BUILD)/probe_broken/$$broken/Vacq_accum $(ACCUM_PROBE_SNAPSHOT) > $$log; \
	    if [ $$? -ne 1 ]; then echo "broken probe $$broken was not caught"; exit 1; fi; \
	done
	$(foreach b,$(ACCUM_PROBE_BROKEN),grep -E '^FAIL .*$(ACCUM_PROBE_EXPECT_$(b))' $(ACCUM_BUILD)/probe_broken/$(b)/test.log &&) true
	@echo "accumulator probe: $(words $(ACCUM_PROBE_FAULT_NAMES) $(ACCUM_PROBE_BROKEN)) planted faults caught"

accum-test: accum-probe
