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

$(MODEL_BUILD)/obj/tools/%.o: model/tools/%.cpp $(MODEL_HEADERS)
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

MODEL_DETECT_RUN = $(MODEL_BUILD)/acqdetect --threads $(MODEL_RUNS_THREADS) detect $(MODEL_BUILD)/runs
MODEL_HANDOFF_SEARCH_RUN = $(MODEL_BUILD)/acqdetect --threads $(MODEL_RUNS_THREADS) handoff $(MODEL_BUILD)/runs

.PHONY: model-detect model-handoff-search

model-detect: $(MODEL_BUILD)/acqdetect
	$(MODEL_DETECT_RUN)

model-handoff-search: $(MODEL_BUILD)/acqdetect
	$(MODEL_HANDOFF_SEARCH_RUN)

model-runs: $(MODEL_BUILD)/acqruns $(MODEL_BUILD)/acqdetect
	$(MODEL_BUILD)/acqruns --threads $(MODEL_RUNS_THREADS) all $(MODEL_BUILD)/runs
	$(MODEL_DETECT_RUN)
	$(MODEL_HANDOFF_SEARCH_RUN)
