# Hypothesis lane: tables, lint, unit and lane tests, out-of-context timing

LANE_BUILD ?= $(BUILD)/lane
LANE_RTL_DIR ?= rtl/core
LANE_TB := tb/unit/lane
LANE_VERILATOR ?= verilator
LANE_CXXFLAGS := -O2 -std=c++17
LANE_JOBS ?= 2

LANE_UNITS := acq_trajgen.v acq_segment_store.v acq_horner_bank.v
LANE_RTL := $(addprefix $(LANE_RTL_DIR)/,acq_lane.v acq_lane_frontend.v acq_lane_fifo.v acq_lane_enable.v $(LANE_UNITS))
LANE_INCLUDES := -I$(LANE_RTL_DIR) -Irtl/core -I$(LANE_TB)

# Other units' files once they exist, the testbench stand-ins until then
# (LANE_STANDINS=1 forces the stand-ins)
ifeq ($(LANE_STANDINS),1)
lane_pick = $(2)
else
lane_pick = $(firstword $(wildcard $(1)) $(2))
endif
LANE_FFT := $(call lane_pick,rtl/core/acq_fft_dif.v,$(LANE_TB)/acq_fft_dif.sv)
LANE_IFFT := $(call lane_pick,rtl/core/acq_ifft_dit.v,$(LANE_TB)/acq_ifft_dit.sv)
LANE_CA := $(call lane_pick,rtl/core/acq_ca_code.v,$(LANE_TB)/acq_ca_code.v)
LANE_CELLS := $(call lane_pick,rtl/fpga/acq_sram_1r1w.v,$(LANE_TB)/acq_sram_1r1w.v) \
              $(call lane_pick,rtl/fpga/acq_icg.v,$(LANE_TB)/acq_icg.v)
LANE_FFT_EXTRA := $(if $(filter rtl/%,$(LANE_FFT)),$(wildcard rtl/core/acq_fft_*.v))
LANE_SIM_FILES := $(LANE_RTL) $(sort $(LANE_FFT) $(LANE_IFFT) $(LANE_FFT_EXTRA)) $(LANE_CA) $(LANE_CELLS)
LANE_VARIANT := $(if $(filter 1,$(LANE_STANDINS)),standin,real)

LANE_MODEL_LIB := $(BUILD)/model/libacqmodel.a
LANE_SIGGEN := $(BUILD)/model/siggen
LANE_SNAPSHOT := $(LANE_BUILD)/lane_signal.snap

.PHONY: lane-test lane-lint lane-tables lane-units lane-mutants lane-ooc trajgen-ooc lane-signs lane-signs-selfcheck

# Generated table must match its generator
lane-tables:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) flow/gen_tables.py $(LANE_BUILD)/acq_tables.vh
	diff -u $(LANE_RTL_DIR)/acq_tables.vh $(LANE_BUILD)/acq_tables.vh

# Other units' files are linted by their owners, so the lane is linted against the stand-ins
LANE_LINT_FILES := $(LANE_RTL) $(addprefix $(LANE_TB)/,acq_fft_dif.sv acq_ifft_dit.sv acq_ca_code.v acq_sram_1r1w.v acq_icg.v)

lane-lint:
	$(LANE_VERILATOR) --lint-only -Wall $(LANE_INCLUDES) --top-module acq_lane $(LANE_LINT_FILES)
	$(LANE_VERILATOR) --lint-only -Wall $(LANE_INCLUDES) --top-module acq_lane -GLANE=1 $(LANE_LINT_FILES)

# Sub-units
$(LANE_BUILD)/units/Vtb_lane_units: $(LANE_RTL) $(LANE_TB)/tb_lane_units.v $(LANE_TB)/lane_units_main.cpp $(LANE_CELLS) $(LANE_RTL_DIR)/acq_tables.vh
	@mkdir -p $(LANE_BUILD)/units
	$(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	    --top-module tb_lane_units -CFLAGS "$(LANE_CXXFLAGS)" --Mdir $(LANE_BUILD)/units \
	    $(LANE_TB)/tb_lane_units.v $(addprefix $(LANE_RTL_DIR)/,$(LANE_UNITS)) $(LANE_CELLS) $(abspath $(LANE_TB)/lane_units_main.cpp) >$(LANE_BUILD)/units/build.log

lane-units: $(LANE_BUILD)/units/Vtb_lane_units
	$(LANE_BUILD)/units/Vtb_lane_units

# Whole lane against the reference model, one build per lane index
LANE_BINARY = $(LANE_BUILD)/lane$(1)-$(LANE_VARIANT)/Vacq_lane

$(LANE_BUILD)/lane%-$(LANE_VARIANT)/Vacq_lane: $(LANE_SIM_FILES) $(LANE_TB)/lane_main.cpp $(LANE_TB)/lane_transform_model.svh $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	    --top-module acq_lane -GLANE=$* -CFLAGS "$(LANE_CXXFLAGS) -DLANE_INDEX=$* -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(LANE_MODEL_LIB))" --Mdir $(dir $@) \
	    $(LANE_SIM_FILES) $(abspath $(LANE_TB)/lane_main.cpp) >$(dir $@)build.log

$(LANE_SNAPSHOT): tests/cases/lane_signal.case $(LANE_SIGGEN)
	@mkdir -p $(LANE_BUILD)
	$(LANE_SIGGEN) $< $@

# Lane 0 with track coefficients of both signs, far outside the search span
LANE_SIGNS_BUILD := $(LANE_BUILD)-signs
LANE_SIGNS_BINARY := $(LANE_SIGNS_BUILD)/$(LANE_VARIANT)/Vacq_lane
lane_signs_verilate = $(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	--top-module acq_lane -GLANE=0 -CFLAGS "$(LANE_CXXFLAGS) -I$(abspath model/include)" \
	-LDFLAGS "$(abspath $(LANE_MODEL_LIB))" --Mdir $(2) $(LANE_SIM_FILES) $(abspath $(1)) >$(2)build.log

$(LANE_SIGNS_BINARY): $(LANE_SIM_FILES) $(LANE_TB)/lane_signs_main.cpp $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(call lane_signs_verilate,$(LANE_TB)/lane_signs_main.cpp,$(dir $@))

lane-signs: $(LANE_SIGNS_BINARY) $(LANE_SNAPSHOT)
	timeout 120 $(LANE_SIGNS_BINARY) $(LANE_SNAPSHOT)

# Jerk term: front-end generators and dechirp, then the whole lane with jerk entries
LANE_FRONTEND_RTL := $(addprefix $(LANE_RTL_DIR)/,acq_lane_frontend.v acq_trajgen.v)
LANE_FRONTEND_BINARY := $(LANE_BUILD)/frontend-$(LANE_VARIANT)/Vtb_lane_frontend

$(LANE_FRONTEND_BINARY): $(LANE_FRONTEND_RTL) $(LANE_TB)/tb_lane_frontend.v $(LANE_TB)/lane_frontend_main.cpp $(LANE_CA) $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	    --top-module tb_lane_frontend -CFLAGS "$(LANE_CXXFLAGS) -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(LANE_MODEL_LIB))" --Mdir $(dir $@) \
	    $(LANE_TB)/tb_lane_frontend.v $(LANE_FRONTEND_RTL) $(LANE_CA) $(abspath $(LANE_TB)/lane_frontend_main.cpp) >$(dir $@)build.log

LANE_JERK_BINARY = $(LANE_BUILD)/jerk$(1)-$(LANE_VARIANT)/Vacq_lane
LANE_JERK_SNAPSHOT := $(LANE_BUILD)/lane_jerk_signal.snap

$(LANE_BUILD)/jerk%-$(LANE_VARIANT)/Vacq_lane: $(LANE_SIM_FILES) $(LANE_TB)/lane_jerk_main.cpp $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	    --top-module acq_lane -GLANE=$* -CFLAGS "$(LANE_CXXFLAGS) -DLANE_INDEX=$* -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(LANE_MODEL_LIB))" --Mdir $(dir $@) \
	    $(LANE_SIM_FILES) $(abspath $(LANE_TB)/lane_jerk_main.cpp) >$(dir $@)build.log

$(LANE_JERK_SNAPSHOT): tests/cases/lane_jerk_signal.case $(LANE_SIGGEN)
	@mkdir -p $(LANE_BUILD)
	$(LANE_SIGGEN) $< $@

.PHONY: lane-jerk lane-jerk-full

# Short form, also run by lane-test: the generators, and three or four entries per lane without stalls
lane_jerk_short = echo "front-end generators"; \
	timeout 300 $(LANE_FRONTEND_BINARY) >$(LANE_BUILD)/frontend.log 2>&1 || status=1; \
	cat $(LANE_BUILD)/frontend.log; \
	for lane in 0 1; do \
	    echo "lane $$lane, jerk entries"; \
	    timeout 120 $(LANE_BUILD)/jerk$$lane-$(LANE_VARIANT)/Vacq_lane $(LANE_JERK_SNAPSHOT) >$(LANE_BUILD)/jerk$$lane.log 2>&1 || status=1; \
	    cat $(LANE_BUILD)/jerk$$lane.log; \
	done

lane-jerk: $(LANE_FRONTEND_BINARY) $(call LANE_JERK_BINARY,0) $(call LANE_JERK_BINARY,1) $(LANE_JERK_SNAPSHOT)
	@status=0; \
	$(lane_jerk_short); \
	$(PYTHON) $(LANE_TB)/lane_summary.py $(LANE_BUILD)/frontend.log $(LANE_BUILD)/jerk0.log $(LANE_BUILD)/jerk1.log || status=1; \
	exit $$status

# Every jerk entry on both lanes with stalls (outside CI)
lane-jerk-full: $(call LANE_JERK_BINARY,0) $(call LANE_JERK_BINARY,1) $(LANE_JERK_SNAPSHOT)
	@status=0; \
	for lane in 0 1; do \
	    echo "lane $$lane, every jerk entry, stalls"; \
	    timeout 600 $(LANE_BUILD)/jerk$$lane-$(LANE_VARIANT)/Vacq_lane $(LANE_JERK_SNAPSHOT) +full >$(LANE_BUILD)/jerk$$lane-full.log 2>&1 || status=1; \
	    cat $(LANE_BUILD)/jerk$$lane-full.log; \
	done; \
	$(PYTHON) $(LANE_TB)/lane_summary.py $(LANE_BUILD)/jerk0-full.log $(LANE_BUILD)/jerk1-full.log || status=1; \
	exit $$status

lane-test: lane-tables $(LANE_BUILD)/units/Vtb_lane_units $(call LANE_BINARY,0) $(call LANE_BINARY,1) $(LANE_SIGNS_BINARY) $(LANE_SNAPSHOT) \
  $(LANE_FRONTEND_BINARY) $(call LANE_JERK_BINARY,0) $(call LANE_JERK_BINARY,1) $(LANE_JERK_SNAPSHOT)
	@status=0; \
	$(LANE_BUILD)/units/Vtb_lane_units >$(LANE_BUILD)/units.log 2>&1 || status=1; \
	cat $(LANE_BUILD)/units.log; \
	for lane in 0 1; do \
	    echo "lane $$lane"; \
	    timeout 120 $(LANE_BUILD)/lane$$lane-$(LANE_VARIANT)/Vacq_lane $(LANE_SNAPSHOT) >$(LANE_BUILD)/lane$$lane.log 2>&1 || status=1; \
	    cat $(LANE_BUILD)/lane$$lane.log; \
	done; \
	echo "lane 0, coefficient signs"; \
	timeout 120 $(LANE_SIGNS_BINARY) $(LANE_SNAPSHOT) >$(LANE_BUILD)/signs.log 2>&1 || status=1; \
	cat $(LANE_BUILD)/signs.log; \
	$(lane_jerk_short); \
	$(PYTHON) $(LANE_TB)/lane_summary.py $(LANE_BUILD)/units.log $(LANE_BUILD)/lane0.log $(LANE_BUILD)/lane1.log \
	    $(LANE_BUILD)/signs.log $(LANE_BUILD)/frontend.log $(LANE_BUILD)/jerk0.log $(LANE_BUILD)/jerk1.log || status=1; \
	exit $$status

# The sign of sigma or BETA flipped where the bench drives the lane must fail the test (outside CI).
# The pass with BETA -2^31 is not expected to fail here, because the value is its own 32-bit negative.
$(LANE_SIGNS_BUILD)/broken-%/Vacq_lane: $(LANE_SIM_FILES) $(LANE_TB)/lane_signs_main.cpp $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	sed 's/top.pd_$* = uint32_t(d.params.$*);/top.pd_$* = 0u - uint32_t(d.params.$*);/' \
	    $(LANE_TB)/lane_signs_main.cpp >$(dir $@)lane_signs_main.cpp
	test $$(grep -c '0u - uint32_t(d.params.$*)' $(dir $@)lane_signs_main.cpp) -eq 1
	$(call lane_signs_verilate,$(dir $@)lane_signs_main.cpp,$(dir $@))

lane-signs-selfcheck: $(LANE_SIGNS_BUILD)/broken-sigma/Vacq_lane $(LANE_SIGNS_BUILD)/broken-beta/Vacq_lane $(LANE_SNAPSHOT)
	timeout 120 $(LANE_SIGNS_BUILD)/broken-sigma/Vacq_lane $(LANE_SNAPSHOT) >$(LANE_SIGNS_BUILD)/broken-sigma.log; test $$? -eq 1
	grep -F 'FAIL: positive sigma, negative BETA: block requests' $(LANE_SIGNS_BUILD)/broken-sigma.log
	grep -F 'FAIL: negative sigma from SIGSTEP: update stream' $(LANE_SIGNS_BUILD)/broken-sigma.log
	timeout 120 $(LANE_SIGNS_BUILD)/broken-beta/Vacq_lane $(LANE_SNAPSHOT) >$(LANE_SIGNS_BUILD)/broken-beta.log; test $$? -eq 1
	grep -F 'FAIL: positive sigma, negative BETA: update stream' $(LANE_SIGNS_BUILD)/broken-beta.log
	grep -F 'FAIL: sigma -2000000: update stream' $(LANE_SIGNS_BUILD)/broken-beta.log
	test $$(grep -c '^PASS: .*block requests equal' $(LANE_SIGNS_BUILD)/broken-beta.log) -eq 4

# Planted faults, each must make lane-test or lane-jerk fail (outside CI, about fifteen minutes)
lane-mutants: $(LANE_MODEL_LIB) $(LANE_SIGGEN)
	$(PYTHON) $(LANE_TB)/lane_mutants.py $(BUILD)/lane/mutants

# Out-of-context timing of one lane at 65 MHz, a third above the core clock,
# one place and route per seed (make -j runs them side by side)
LANE_OOC := $(LANE_BUILD)/ooc
LANE_OOC_FILES := $(LANE_RTL) rtl/core/acq_fft_dif.v rtl/core/acq_ifft_dit.v $(wildcard rtl/core/acq_fft_*.v) \
                  rtl/core/acq_ca_code.v rtl/fpga/acq_sram_1r1w.v rtl/fpga/acq_icg.v
LANE_OOC_FREQ ?= 65
LANE_OOC_SEEDS ?= 1

$(LANE_OOC)/acq_lane.json: $(LANE_OOC_FILES) rtl/core/acq_tables.vh
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -DSYNTHESIS -Irtl/core $(sort $(LANE_OOC_FILES)); \
	    hierarchy -check -top acq_lane -chparam LANE 0; \
	    synth_ecp5 -top acq_lane -json $@; \
	    tee -q -o $(@D)/stat.txt stat"

$(LANE_OOC)/seed%.log: $(LANE_OOC)/acq_lane.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(LANE_OOC_FREQ) --seed $* \
	    --json $< --report $(LANE_OOC)/seed$*.report.json -l $@.tmp > /dev/null 2>&1 \
	    || { tail -20 $@.tmp; echo "acq_lane: place and route failed on seed $*"; exit 1; }
	mv $@.tmp $@

lane-ooc: $(foreach s,$(LANE_OOC_SEEDS),$(LANE_OOC)/seed$(s).log)
	@for s in $(LANE_OOC_SEEDS); do \
	    printf 'seed %s: ' $$s; grep "Max frequency for clock" $(LANE_OOC)/seed$$s.log | tail -1; done
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" \
	    $(LANE_OOC)/seed$(firstword $(LANE_OOC_SEEDS)).log

# The column generator alone (order 2, 40 bits), timed like the lane
TRAJGEN_OOC := $(LANE_BUILD)/trajgen-ooc
TRAJGEN_OOC_SEEDS ?= 1

$(TRAJGEN_OOC)/acq_trajgen.json: $(LANE_RTL_DIR)/acq_trajgen.v
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -DSYNTHESIS $<; \
	    hierarchy -check -top acq_trajgen -chparam ORDER 2 -chparam WIDTH 40 -chparam FRAC 16; \
	    synth_ecp5 -top acq_trajgen -json $@; \
	    tee -q -o $(@D)/stat.txt stat"

$(TRAJGEN_OOC)/seed%.log: $(TRAJGEN_OOC)/acq_trajgen.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(LANE_OOC_FREQ) --seed $* \
	    --json $< --report $(TRAJGEN_OOC)/seed$*.report.json -l $@.tmp > /dev/null 2>&1 \
	    || { tail -20 $@.tmp; echo "acq_trajgen: place and route failed on seed $*"; exit 1; }
	mv $@.tmp $@

trajgen-ooc: $(foreach s,$(TRAJGEN_OOC_SEEDS),$(TRAJGEN_OOC)/seed$(s).log)
	@for s in $(TRAJGEN_OOC_SEEDS); do \
	    printf 'seed %s: ' $$s; grep "Max frequency for clock" $(TRAJGEN_OOC)/seed$$s.log | tail -1; done
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF):" $(TRAJGEN_OOC)/seed$(firstword $(TRAJGEN_OOC_SEEDS)).log

# Correlation probe of each lane against the model's source-1 trace items
LANE_PROBE_BUILD := $(LANE_BUILD)-probe
LANE_PROBE_MAIN := $(LANE_TB)/lane_probe_main.cpp
LANE_PROBE_BINARY = $(LANE_PROBE_BUILD)/lane$(1)-$(LANE_VARIANT)/Vacq_lane
lane_probe_verilate = $(LANE_VERILATOR) --cc --exe --build -j $(LANE_JOBS) -Wno-fatal -Wno-lint $(LANE_INCLUDES) \
	--top-module acq_lane -GLANE=$(1) -CFLAGS "$(LANE_CXXFLAGS) -DLANE_INDEX=$(1) $(3) -I$(abspath model/include)" \
	-LDFLAGS "$(abspath $(LANE_MODEL_LIB))" --Mdir $(2) $(4) $(abspath $(LANE_PROBE_MAIN)) >$(2)build.log

$(LANE_PROBE_BUILD)/lane%-$(LANE_VARIANT)/Vacq_lane: $(LANE_SIM_FILES) $(LANE_PROBE_MAIN) $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(call lane_probe_verilate,$*,$(dir $@),,$(LANE_SIM_FILES))

.PHONY: lane-probe lane-probe-selfcheck

lane-probe: $(call LANE_PROBE_BINARY,0) $(call LANE_PROBE_BINARY,1) $(LANE_SNAPSHOT)
	@status=0; \
	for lane in 0 1; do \
	    echo "lane $$lane, correlation probe"; \
	    timeout 180 $(LANE_PROBE_BUILD)/lane$$lane-$(LANE_VARIANT)/Vacq_lane $(LANE_SNAPSHOT) \
	        >$(LANE_PROBE_BUILD)/lane$$lane.log 2>&1 || status=1; \
	    cat $(LANE_PROBE_BUILD)/lane$$lane.log; \
	done; \
	$(PYTHON) $(LANE_TB)/lane_summary.py $(LANE_PROBE_BUILD)/lane0.log $(LANE_PROBE_BUILD)/lane1.log || status=1; \
	exit $$status

# Every check of the probe test must fail on a planted fault (outside CI, about five minutes):
# testbench faults in a -DPROBE_FAULTS build, probe faults in broken copies of acq_lane.v
LANE_PROBE_FAULTS := $(LANE_PROBE_BUILD)/faults/Vacq_lane
LANE_PROBE_BROKEN := flush replica enable
LANE_PROBE_SED_flush := /assign corr_valid/s/ && back_kind == KIND_DATA;/;/
LANE_PROBE_SED_replica := /assign corr_valid/s/item && back_kind == KIND_DATA/ifft_out_valid \&\& back_kind != KIND_FLUSH/
LANE_PROBE_SED_enable := /assign corr_valid/s/enable_backend && //

$(LANE_PROBE_FAULTS): $(LANE_SIM_FILES) $(LANE_PROBE_MAIN) $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(call lane_probe_verilate,0,$(dir $@),-DPROBE_FAULTS,$(LANE_SIM_FILES))

$(LANE_PROBE_BUILD)/broken-%/Vacq_lane: $(LANE_SIM_FILES) $(LANE_PROBE_MAIN) $(LANE_RTL_DIR)/acq_tables.vh $(LANE_MODEL_LIB)
	@mkdir -p $(dir $@)
	sed -e '$(LANE_PROBE_SED_$*)' $(LANE_RTL_DIR)/acq_lane.v >$(dir $@)acq_lane.v
	! cmp -s $(LANE_RTL_DIR)/acq_lane.v $(dir $@)acq_lane.v
	$(call lane_probe_verilate,0,$(dir $@),,$(dir $@)acq_lane.v $(filter-out %/acq_lane.v,$(LANE_SIM_FILES)))

LANE_COMMA := ,
lane_probe_expect = timeout 180 $(1) $(LANE_SNAPSHOT) $(2) >$(3); test $$? -eq 1 && grep -F '$(4)' $(3)

lane-probe-selfcheck: $(LANE_PROBE_FAULTS) $(foreach b,$(LANE_PROBE_BROKEN),$(LANE_PROBE_BUILD)/broken-$(b)/Vacq_lane) $(LANE_SNAPSHOT)
	$(call lane_probe_expect,$(LANE_PROBE_FAULTS),+fault=model,$(LANE_PROBE_BUILD)/fault-model.log,FAIL: three passes$(LANE_COMMA) PRN change$(LANE_COMMA) no stalls: correlation stream equals)
	$(call lane_probe_expect,$(LANE_PROBE_FAULTS),+fault=swap,$(LANE_PROBE_BUILD)/fault-swap.log,FAIL: three passes$(LANE_COMMA) PRN change$(LANE_COMMA) no stalls: correlation stream equals)
	$(call lane_probe_expect,$(LANE_PROBE_FAULTS),+fault=tag,$(LANE_PROBE_BUILD)/fault-tag.log,FAIL: three passes$(LANE_COMMA) PRN change$(LANE_COMMA) no stalls: pass tag 0)
	$(call lane_probe_expect,$(LANE_PROBE_FAULTS),+fault=drop,$(LANE_PROBE_BUILD)/fault-drop.log,FAIL: three passes$(LANE_COMMA) PRN change$(LANE_COMMA) stalls: no item dropped)
	$(call lane_probe_expect,$(LANE_PROBE_BUILD)/broken-flush/Vacq_lane,,$(LANE_PROBE_BUILD)/broken-flush.log,FAIL: replica block and end of job: probe silent)
	$(call lane_probe_expect,$(LANE_PROBE_BUILD)/broken-replica/Vacq_lane,,$(LANE_PROBE_BUILD)/broken-replica.log,FAIL: replica block and end of job: probe silent)
	$(call lane_probe_expect,$(LANE_PROBE_BUILD)/broken-enable/Vacq_lane,,$(LANE_PROBE_BUILD)/broken-enable.log,FAIL: three passes$(LANE_COMMA) PRN change$(LANE_COMMA) stalls: no item repeated)
	@echo "lane probe: 7 planted faults caught"
