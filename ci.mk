# Continuous integration: model tests, generated cases, sign-off's function groups, the flow through placement,
# equivalence of the placed netlist, the early sign-off run and the floorplan check.

SIGNOFF_CONFIG := signoff/tauranga_dre.toml
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-model ci-cases ci-function ci-early

ci: ci-model ci-cases ci-function ci-flow equiv ci-early
	@echo "ci: every step passed"

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# The committed cases must be exactly what the generator writes.
ci-cases:
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/gen_cases.py --output $(CI_DIR)/cases
	diff -r -q tests/cases $(CI_DIR)/cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/tauranga_dre.def --out $(CI_DIR)/early

# layout picture of the README (a generated file, committed)
.PHONY: picture
picture: place
	$(PYTHON_EXE) flow/picture.py $(BUILD)/place/tauranga_dre.def doc/images/placed.png
