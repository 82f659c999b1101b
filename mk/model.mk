# Reference model: library, tools and model runs

MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_LIB := $(MODEL_BUILD)/libacqmodel.a
MODEL_TOOLS := $(MODEL_BUILD)/acqmodel $(MODEL_BUILD)/siggen
MODEL_HEADERS := $(wildcard model/include/*.h)
MODEL_RUNS_THREADS ?= 3

.PHONY: refmodel model-runs model-cases

refmodel: $(MODEL_LIB) $(MODEL_TOOLS)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/include -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/obj/tools/%.o: model/tools/%.cpp $(MODEL_HEADERS) $(wildcard model/tools/*.h)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/include -c $< -o $@

$(MODEL_BUILD)/acqmodel: $(MODEL_BUILD)/obj/tools/acqmodel.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_BUILD)/siggen: $(MODEL_BUILD)/obj/tools/siggen_main.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

# Snapshots of the committed cases, generated at test time
MODEL_CASES := $(wildcard tests/cases/*.case)
MODEL_CASE_SNAPSHOTS := $(patsubst tests/cases/%.case,$(MODEL_BUILD)/cases/%.snap,$(MODEL_CASES))

model-cases: $(MODEL_CASE_SNAPSHOTS)

$(MODEL_BUILD)/cases/%.snap: tests/cases/%.case $(MODEL_BUILD)/siggen
	@mkdir -p $(dir $@)
	$(MODEL_BUILD)/siggen $< $@

# Model runs, outside CI
$(MODEL_BUILD)/acqruns: $(MODEL_BUILD)/obj/tools/acqruns.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@ -pthread

# The pass engines of acqdetect need -O3 to be vectorized
$(MODEL_BUILD)/obj/tools/acqdetect.o: MODEL_CXXFLAGS += -O3

$(MODEL_BUILD)/acqdetect: $(MODEL_BUILD)/obj/tools/acqdetect.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@ -pthread

MODEL_RUNS_DIR := $(MODEL_BUILD)/runs
MODEL_DETECT_THREADS ?= $(MODEL_RUNS_THREADS)
MODEL_HANDOFF_THREADS ?= $(MODEL_RUNS_THREADS)
MODEL_HANDOFF_CN0 ?= 40,35,30,27.5
MODEL_HANDOFF_THROTTLE_CN0 ?= 40,35,30
MODEL_HANDOFF_CUTOFF_CN0 ?= 40
MODEL_HANDOFF_TRIALS ?= 100
MODEL_HANDOFF_SEARCH_TRIALS ?= 40
MODEL_HANDOFF_SEARCH_CUTOFF_CN0 ?= none
MODEL_HANDOFF_SNAPSHOTS ?= 4
MODEL_HANDOFF_LAST_PAIR ?= 1
MODEL_HANDOFF_PROCEDURE = --snapshots $(MODEL_HANDOFF_SNAPSHOTS) $(if $(filter 1,$(MODEL_HANDOFF_LAST_PAIR)),--last-pair)
MODEL_JERK_LOSS_TRIALS ?= 60
MODEL_BASIC_RUNS := signs jerk-signs speed scaling loss cn0cal boundary ratebias cubic
# Extra cases or other bounds for the cubic-term run, which can only add failures (--cubic-jerk J,
# --cubic-bounds RAD,SAMPLES)
MODEL_CUBIC_FLAGS ?=
MODEL_DETECT_RUN = $(MODEL_BUILD)/acqdetect --threads $(MODEL_DETECT_THREADS) detect $(MODEL_RUNS_DIR)
MODEL_HANDOFF_SEARCH_RUN = $(MODEL_BUILD)/acqdetect --threads $(MODEL_HANDOFF_THREADS) handoff $(MODEL_RUNS_DIR) \
	--trials $(MODEL_HANDOFF_SEARCH_TRIALS) --cn0 $(MODEL_HANDOFF_CN0) --throttle-cn0 $(MODEL_HANDOFF_THROTTLE_CN0) \
	--cutoff-cn0 $(MODEL_HANDOFF_SEARCH_CUTOFF_CN0) $(MODEL_HANDOFF_PROCEDURE)

.PHONY: model-detect model-detect-steps model-handoff-search model-runs-basic model-handoff model-jerk-loss model-cubic

model-detect: $(MODEL_BUILD)/acqdetect
	$(MODEL_DETECT_RUN)

# 1 dB steps about the transition, on the noise-only searches of model-detect
model-detect-steps: $(MODEL_BUILD)/acqdetect
	mkdir -p $(MODEL_RUNS_DIR)/detect-steps
	cp $(MODEL_RUNS_DIR)/noise-bit-exact.bin $(MODEL_RUNS_DIR)/noise-float-twin.bin $(MODEL_RUNS_DIR)/detect-steps/
	$(MODEL_BUILD)/acqdetect --threads $(MODEL_DETECT_THREADS) detect $(MODEL_RUNS_DIR)/detect-steps --reuse --full 0 \
	  --cn0 24,25,26,27

model-handoff-search: $(MODEL_BUILD)/acqdetect
	$(MODEL_HANDOFF_SEARCH_RUN)

model-handoff: $(MODEL_BUILD)/acqruns
	$(MODEL_BUILD)/acqruns --threads $(MODEL_HANDOFF_THREADS) --cn0 $(MODEL_HANDOFF_CN0) \
	  --throttle-cn0 $(MODEL_HANDOFF_THROTTLE_CN0) --cutoff-cn0 $(MODEL_HANDOFF_CUTOFF_CN0) \
	  $(MODEL_HANDOFF_PROCEDURE) handoff $(MODEL_RUNS_DIR) $(MODEL_HANDOFF_TRIALS)

model-jerk-loss: $(MODEL_BUILD)/acqruns
	$(MODEL_BUILD)/acqruns --threads $(MODEL_RUNS_THREADS) jerk-loss $(MODEL_RUNS_DIR) $(MODEL_JERK_LOSS_TRIALS)

model-cubic: $(MODEL_BUILD)/acqruns
	$(MODEL_BUILD)/acqruns --threads $(MODEL_RUNS_THREADS) $(MODEL_CUBIC_FLAGS) cubic $(MODEL_RUNS_DIR)

# Every run goes to its end, and the target fails if any of them failed
model-runs-basic: $(MODEL_BUILD)/acqruns
	status=0; for run in $(MODEL_BASIC_RUNS); do \
	  $(MODEL_BUILD)/acqruns --threads $(MODEL_RUNS_THREADS) $(MODEL_CUBIC_FLAGS) $$run $(MODEL_RUNS_DIR) || status=1; done; \
	exit $$status

model-runs: $(MODEL_BUILD)/acqruns $(MODEL_BUILD)/acqdetect
	status=0; \
	$(MAKE) model-runs-basic || status=1; \
	$(MAKE) model-handoff || status=1; \
	$(MAKE) model-jerk-loss || status=1; \
	$(MAKE) model-detect || status=1; \
	$(MAKE) model-detect-steps || status=1; \
	$(MAKE) model-handoff-search || status=1; \
	exit $$status
