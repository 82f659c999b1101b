# Acquisition subsystem prototype
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test ci lint refmodel model-test unit tb synth pack pnr model release clean
all: test

include $(sort $(wildcard mk/*.mk))

# Every result outside CI, from the committed files: the full top-level set
# with coverage, the netlist smoke test, the protocol models, the model runs,
# each unit out of context, and the full-size place and route with its
# bitstream and picture
RELEASE_TARGETS := ci toptb-coverage netlist-smoke model model-runs fft-ooc lane-ooc accum-ooc infra-ooc \
  capture-ooc trace-ooc pnr bitstream placement

release:
	status=0; for target in $(RELEASE_TARGETS); do \
	  $(MAKE) $$target || { echo "release: $$target failed"; status=1; }; done; exit $$status

clean:
	rm -rf $(BUILD)/*
