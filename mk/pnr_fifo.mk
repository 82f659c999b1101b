# Data paths of the dual-clock FIFOs (flow/fifo_paths.py) and the half-cycle paths from the
# falling-edge input registers (flow/txe_path.py) in routed designs: OpenSTA on nextpnr's SDF

SETUP_LIB := $(BUILD)/sta/ecp5_setup.lib
FIFO_SCRIPTS := flow/fifo_paths.py flow/routed_sta.py flow/sta/fifo_paths.tcl
FIFO_RTL := --rtl $(RTL_FILES) --rtl-top $(TOP) --include rtl/core

$(SETUP_LIB): flow/sta/liberty.py
	mkdir -p $(@D)
	$(PYTHON) flow/sta/liberty.py --corner max --speed $(lastword $(DEVICE_ARGS)) --out $@

# fifo.json is written whatever the outcome, for the verdict, and fifo.done only when every FIFO passes
$(PNR_DIR)/seed%/fifo.done: $(PNR_DIR)/seed%/done $(SETUP_LIB) $(FIFO_SCRIPTS) $(LPF) $(RTL_FILES)
	rm -f $@
	$(PYTHON) flow/fifo_paths.py --routed $(PNR_DIR)/seed$*/routed.json --sdf $(PNR_DIR)/seed$*/routed.sdf \
	  --lpf $(LPF) --liberty $(SETUP_LIB) $(FIFO_RTL) --work $(PNR_DIR)/seed$*/fifo \
	  --out $(PNR_DIR)/seed$*/fifo.json --summary $(PNR_DIR)/seed$*/fifo.md --label "seed $*"
	touch $@

# the same on the routed designs of an earlier run (mk/hold.mk, hold-routed)
$(HOLD_RUN)/seed%/fifo.done: $(HOLD_RUN)/seed%/routed.sdf $(SETUP_LIB) $(FIFO_SCRIPTS) $(LPF) $(RTL_FILES)
	rm -f $@
	$(PYTHON) flow/fifo_paths.py --routed $(HOLD_FROM)/seed$*/routed.json --sdf $< --lpf $(LPF) \
	  --liberty $(SETUP_LIB) $(FIFO_RTL) --work $(HOLD_RUN)/seed$*/fifo \
	  --out $(HOLD_RUN)/seed$*/fifo.json --summary $(HOLD_RUN)/seed$*/fifo.md --label "seed $*"
	touch $@

# txe.json is written whatever the outcome, for the verdict, and txe.done only on a pass
TXE_SCRIPTS := flow/txe_path.py flow/fifo_paths.py flow/routed_sta.py flow/sta/txe_path.tcl

$(PNR_DIR)/seed%/txe.done: $(PNR_DIR)/seed%/done $(SETUP_LIB) $(TXE_SCRIPTS) $(LPF)
	rm -f $@
	$(PYTHON) flow/txe_path.py --routed $(PNR_DIR)/seed$*/routed.json --sdf $(PNR_DIR)/seed$*/routed.sdf \
	  --lpf $(LPF) --liberty $(SETUP_LIB) --work $(PNR_DIR)/seed$*/txe \
	  --out $(PNR_DIR)/seed$*/txe.json --summary $(PNR_DIR)/seed$*/txe.md --label "seed $*"
	touch $@
