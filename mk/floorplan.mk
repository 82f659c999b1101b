# Floorplan tables of the committed seed's routed design (flow/floorplan.py)

# FLOORPLAN_FROM=<folder of one seed> takes an earlier run's files, without place and route
FLOORPLAN_FROM ?=
FLOORPLAN_DIR = $(if $(FLOORPLAN_FROM),$(FLOORPLAN_FROM),$(PNR_DIR)/seed$(SEED))
FLOORPLAN_OUT = $(if $(FLOORPLAN_FROM),$(BUILD)/floorplan/floorplan_tables.rst,$(PNR_DIR)/floorplan_tables.rst)
FLOORPLAN_CHECK = $(BUILD)/floorplan/selfcheck

.PHONY: floorplan floorplan-selfcheck

floorplan: $(if $(FLOORPLAN_FROM),,pnr)
	mkdir -p $(dir $(FLOORPLAN_OUT))
	$(PYTHON) flow/floorplan.py $(FLOORPLAN_DIR) $(FLOORPLAN_OUT)

# A missing folder and every planted fault must stop the script with its own message
floorplan-selfcheck:
	mkdir -p $(FLOORPLAN_CHECK)
	! $(PYTHON) flow/floorplan.py $(FLOORPLAN_CHECK)/none $(FLOORPLAN_CHECK)/none.rst 2>$(FLOORPLAN_CHECK)/missing.log
	grep -F 'missing routed netlist' $(FLOORPLAN_CHECK)/missing.log
	@status=0; \
	for fault in log-section report-section cell-name lane-part count; do \
	  case $$fault in \
	    log-section) expect="no 'Device utilisation' section";; \
	    report-section) expect="no critical_paths section";; \
	    cell-name) expect="unknown core instance u_spare";; \
	    lane-part) expect="unknown lane part spare";; \
	    count) expect="TRELLIS_FF: units add up to";; \
	  esac; \
	  if $(PYTHON) flow/floorplan.py --plant $$fault $(FLOORPLAN_DIR) $(FLOORPLAN_CHECK)/$$fault.rst \
	      >$(FLOORPLAN_CHECK)/$$fault.log 2>&1; then \
	    echo "floorplan-selfcheck: $$fault not caught"; status=1; \
	  elif grep -qF "$$expect" $(FLOORPLAN_CHECK)/$$fault.log; then \
	    echo "floorplan-selfcheck: $$fault caught: $$(tail -n 1 $(FLOORPLAN_CHECK)/$$fault.log | cut -c1-150)"; \
	  else \
	    echo "floorplan-selfcheck: $$fault failed with another message"; cat $(FLOORPLAN_CHECK)/$$fault.log; status=1; \
	  fi; \
	done; exit $$status
