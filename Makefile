# Acquisition subsystem prototype
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test ci lint refmodel model-test unit tb synth pack pnr model release clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
