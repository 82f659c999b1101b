# Hold check of routed designs: OpenSTA on nextpnr's SDF (flow/hold.py)

HOLD_LIB := $(BUILD)/hold/ecp5_hold.lib
HOLD_SCRIPTS := flow/hold.py flow/routed_sta.py flow/sta/hold.tcl
HOLD_SEEDS := $(SEED) $(OTHER_SEEDS)

.PHONY: hold-routed

# the speed grade is the last of the device arguments
$(HOLD_LIB): flow/sta/liberty.py
	mkdir -p $(@D)
	$(PYTHON) flow/sta/liberty.py --speed $(lastword $(DEVICE_ARGS)) --out $@

# hold.json is written whatever the outcome, for the verdict, and hold.done only when hold is met
$(PNR_DIR)/seed%/hold.done: $(PNR_DIR)/seed%/done $(HOLD_LIB) $(HOLD_SCRIPTS) $(LPF)
	rm -f $@
	$(PYTHON) flow/hold.py --routed $(PNR_DIR)/seed$*/routed.json --sdf $(PNR_DIR)/seed$*/routed.sdf \
	  --lpf $(LPF) --liberty $(HOLD_LIB) --work $(PNR_DIR)/seed$*/hold --out $(PNR_DIR)/seed$*/hold.json \
	  --label "seed $*"
	touch $@

# Hold and FIFO data paths of the routed designs of an earlier run, which may lack an SDF.
# nextpnr reloads each routed netlist and writes one without placing or routing again.
HOLD_FROM ?= $(PNR_DIR)
HOLD_RUN := $(BUILD)/hold/run

hold-routed: $(HOLD_LIB)
	mkdir -p $(HOLD_RUN)
	-$(MAKE) -k -j4 $(foreach s,$(HOLD_SEEDS),$(HOLD_RUN)/seed$(s)/hold.done $(HOLD_RUN)/seed$(s)/fifo.done)
	$(PYTHON) flow/pnr_report.py --committed $(SEED) --expect-clocks 4 --out $(HOLD_RUN)/summary.md \
	  $(foreach s,$(HOLD_SEEDS),$(s)=$(HOLD_FROM)/seed$(s)/report.json --hold $(s)=$(HOLD_RUN)/seed$(s)/hold.json \
	    --fifo $(s)=$(HOLD_RUN)/seed$(s)/fifo.json)

.SECONDARY: $(foreach s,$(HOLD_SEEDS),$(HOLD_RUN)/seed$(s)/routed.sdf)

$(HOLD_RUN)/seed%/routed.sdf: $(HOLD_FROM)/seed%/routed.json
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $@.tmp --log $(@D)/sdf.log > /dev/null
	mv $@.tmp $@

$(HOLD_RUN)/seed%/hold.done: $(HOLD_RUN)/seed%/routed.sdf $(HOLD_LIB) $(HOLD_SCRIPTS) $(LPF)
	rm -f $@
	$(PYTHON) flow/hold.py --routed $(HOLD_FROM)/seed$*/routed.json --sdf $< --lpf $(LPF) --liberty $(HOLD_LIB) \
	  --work $(HOLD_RUN)/seed$*/hold --out $(HOLD_RUN)/seed$*/hold.json --label "seed $*"
	touch $@
