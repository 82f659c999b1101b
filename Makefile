# Acquisition subsystem prototype
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test ci lint refmodel model-test unit tb synth pack pnr model release clean
all: test

include $(sort $(wildcard mk/*.mk))

# Every result outside CI, side by side, with one line per part (flow/release.py)
release:
	$(PYTHON) flow/release.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/*
