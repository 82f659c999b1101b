# Unit tests of the reference model

MODELTEST_BUILD := $(BUILD)/modeltest
MODELTEST_CXX ?= g++
MODELTEST_CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
MODELTEST_SOURCES := model/tests/model_test.cpp model/tests/spec_reference.cpp
MODELTEST_HEADERS := model/tests/spec_reference.h model/include/acq_model.h
MODELTEST_LIB := $(BUILD)/model/libacqmodel.a
MODELTEST_BIN := $(MODELTEST_BUILD)/model_test
MODELTEST_BROKEN := $(MODELTEST_BUILD)/broken

.PHONY: model-test modeltest-selfcheck

model-test: refmodel $(MODELTEST_BIN)
	timeout 120 $(MODELTEST_BIN)

$(MODELTEST_BIN): $(MODELTEST_SOURCES) $(MODELTEST_HEADERS) $(MODELTEST_LIB)
	@mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(MODELTEST_SOURCES) $(MODELTEST_LIB) -o $@

# Two wrong expected values planted in a copy must each be reported, and the run must end with status 1
modeltest-selfcheck: refmodel $(MODELTEST_LIB)
	@mkdir -p $(MODELTEST_BROKEN)
	sed -e 's/01440, 01620/01441, 01620/' -e 's/\.nwin, 223,/.nwin, 224,/' \
		model/tests/model_test.cpp > $(MODELTEST_BROKEN)/model_test.cpp
	test $$(grep -c -e '01441, 01620' -e '\.nwin, 224,' $(MODELTEST_BROKEN)/model_test.cpp) -eq 2
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(MODELTEST_BROKEN)/model_test.cpp \
		model/tests/spec_reference.cpp $(MODELTEST_LIB) -o $(MODELTEST_BROKEN)/model_test
	timeout 120 $(MODELTEST_BROKEN)/model_test > $(MODELTEST_BROKEN)/run.log; test $$? -eq 1
	grep '^FAIL ca_first_chips: PRN 1 first chips' $(MODELTEST_BROKEN)/run.log
	grep '^FAIL rate_entry_tiling: NWIN at a = 0' $(MODELTEST_BROKEN)/run.log
	tail -n 1 $(MODELTEST_BROKEN)/run.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$'
