# Acquisition subsystem prototype
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test ci lint refmodel model-test unit tb synth pack pnr model release release-tools clean
all: test

include $(sort $(wildcard mk/*.mk))

# Every result outside CI, side by side, with one line per part (flow/release.py)
release:
	flow/install_tools.sh release
	$(PYTHON) flow/release.py --build $(BUILD)

# The tools of the release alone (rumur among them, which CI does not need)
release-tools:
	flow/install_tools.sh release

clean:
	rm -rf $(BUILD)/*
