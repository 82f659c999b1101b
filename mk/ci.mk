# The CI entry point and the planted faults

.PHONY: ci mutants constraints-check docs-check

ci:
	$(PYTHON) flow/ci.py

mutants:
	mkdir -p $(BUILD)/mutants
	$(PYTHON) flow/mutants.py run --build $(abspath $(BUILD))/mutants

# The committed constraints and pin plan must be what the generator writes
constraints-check: infra-pins-check

docs-check:
	$(PYTHON) flow/check_docs.py doc/*.rst
