# Murphi models of the accumulator pipeline, the snapshot slot handover and the USB bridge (outside CI)

FORMAL_BUILD := $(BUILD)/formal
FORMAL_MODELS := formal/accum_pipeline.m formal/slot_protocol.m formal/usb_bridge.m

.PHONY: model model-mutants formal-traces

# FORMAL_ONLY=usb_bridge runs the rows of one model only
model: $(FORMAL_MODELS) formal/models.txt
	formal/run_model.sh formal/models.txt $(FORMAL_BUILD)

# the variants mean something only while the design itself passes
model-mutants: $(FORMAL_MODELS) formal/models.txt formal/mutants.txt
	formal/run_model.sh formal/models.txt $(FORMAL_BUILD)
	formal/run_model.sh formal/mutants.txt $(FORMAL_BUILD)/mutants

# one line per step of every counterexample left by model-mutants
formal-traces:
	@for log in $(FORMAL_BUILD)/mutants/*_m*.log; do \
	  echo "== $$log"; $(PYTHON) formal/trace_table.py $$log || true; done
