# Unit tests of the reference model

MODELTEST_BUILD := $(BUILD)/modeltest
MODELTEST_CXX ?= g++
MODELTEST_CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
MODELTEST_SOURCES := model/tests/model_test.cpp model/tests/spec_reference.cpp
MODELTEST_HEADERS := model/tests/spec_reference.h model/include/acq_model.h
MODELTEST_LIB := $(BUILD)/model/libacqmodel.a
MODELTEST_BIN := $(MODELTEST_BUILD)/model_test
MODELTEST_BROKEN := $(MODELTEST_BUILD)/broken
CAPTURE_TEST_SOURCES := model/tests/capture_test.cpp model/tests/spec_reference.cpp
CAPTURE_TEST_BIN := $(MODELTEST_BUILD)/capture_test
TRACE_TEST_SOURCES := model/tests/trace_test.cpp model/tests/spec_reference.cpp
TRACE_TEST_BIN := $(MODELTEST_BUILD)/trace_test

.PHONY: model-test modeltest-selfcheck

# Every program runs even when an earlier one fails, each with its own summary line
model-test: refmodel $(MODELTEST_BIN) $(CAPTURE_TEST_BIN) $(TRACE_TEST_BIN)
	@status=0; \
	echo "timeout 120 $(MODELTEST_BIN)"; timeout 120 $(MODELTEST_BIN) || status=1; \
	echo "timeout 120 $(CAPTURE_TEST_BIN)"; timeout 120 $(CAPTURE_TEST_BIN) || status=1; \
	echo "timeout 120 $(TRACE_TEST_BIN)"; timeout 120 $(TRACE_TEST_BIN) || status=1; \
	exit $$status

$(MODELTEST_BIN): $(MODELTEST_SOURCES) $(MODELTEST_HEADERS) $(MODELTEST_LIB)
	@mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(MODELTEST_SOURCES) $(MODELTEST_LIB) -o $@

$(CAPTURE_TEST_BIN): $(CAPTURE_TEST_SOURCES) $(MODELTEST_HEADERS) model/include/acq_capture.h $(MODELTEST_LIB)
	@mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(CAPTURE_TEST_SOURCES) $(MODELTEST_LIB) -o $@

$(TRACE_TEST_BIN): $(TRACE_TEST_SOURCES) $(MODELTEST_HEADERS) model/include/acq_trace.h $(MODELTEST_LIB)
	@mkdir -p $(dir $@)
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(TRACE_TEST_SOURCES) $(MODELTEST_LIB) -o $@

# Wrong expected values planted in copies must each be reported, and each run must end with status 1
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
	sed -e 's/0x1807F02FFull/0x1807F02FEull/' -e 's/{3, 1, 0}, {2, 2, 0},/{3, 1, 0}, {2, 1, 0},/' \
		model/tests/capture_test.cpp > $(MODELTEST_BROKEN)/capture_test.cpp
	test $$(grep -c -e '0x1807F02FEull' -e '{3, 1, 0}, {2, 1, 0},' $(MODELTEST_BROKEN)/capture_test.cpp) -eq 2
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(MODELTEST_BROKEN)/capture_test.cpp \
		model/tests/spec_reference.cpp $(MODELTEST_LIB) -o $(MODELTEST_BROKEN)/capture_test
	timeout 120 $(MODELTEST_BROKEN)/capture_test > $(MODELTEST_BROKEN)/capture.log; test $$? -eq 1
	grep '^FAIL capture_word_layout: word of (-1,2,1)' $(MODELTEST_BROKEN)/capture.log
	grep '^FAIL capture_filter_taps: impulse at ADC sample 5, snapshot sample 1 I' $(MODELTEST_BROKEN)/capture.log
	tail -n 1 $(MODELTEST_BROKEN)/capture.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$'
	sed -e 's/0x0005, 0x0818}/0x0005, 0x0819}/' -e 's/numbered(1 + k), k, k == 1, k == 2045/numbered(1 + k), k, k == 2, k == 2045/' \
		model/tests/trace_test.cpp > $(MODELTEST_BROKEN)/trace_test.cpp
	test $$(grep -c -e '0x0005, 0x0819}' -e 'k, k == 2, k == 2045' $(MODELTEST_BROKEN)/trace_test.cpp) -eq 2
	$(MODELTEST_CXX) $(MODELTEST_CXXFLAGS) -Imodel/include -Imodel/tests $(MODELTEST_BROKEN)/trace_test.cpp \
		model/tests/spec_reference.cpp $(MODELTEST_LIB) -o $(MODELTEST_BROKEN)/trace_test
	timeout 120 $(MODELTEST_BROKEN)/trace_test > $(MODELTEST_BROKEN)/trace.log; test $$? -eq 1
	grep '^FAIL trace_example_record: example record word 7' $(MODELTEST_BROKEN)/trace.log
	grep '^FAIL trace_shot_pre3_e2: record 1 trigger flag' $(MODELTEST_BROKEN)/trace.log
	tail -n 1 $(MODELTEST_BROKEN)/trace.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$'
