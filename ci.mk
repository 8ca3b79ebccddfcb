# Continuous integration: model tests, generated cases, sign-off's function groups, the flow through placement,
# equivalence of the placed netlist, the early sign-off run and the floorplan check.

SIGNOFF_CONFIG := signoff/tauranga_dre.toml
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-model ci-cases ci-function ci-early

ci: ci-model ci-cases ci-function ci-flow equiv ci-early scan-shift check-vt fourstate fourstate-netlist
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
picture: finish
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.def doc/images/layout.png

# ---------------------------------------------------------------------------
# Scan shift simulation and Vt mix of a layout

# The chain list comes from the netlist itself: every chain's flop count and
# inverting hops, which the testbench expects at scan_out. SCAN_NETLIST can
# name the routed netlist instead of the placed one.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR := $(BUILD)/scan

.PHONY: scan-shift check-vt

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.txt
	$(call scan_shift_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt) 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -q "^scan shift: PASS" $(SCAN_DIR)/shift.log

FINAL_DEF := $(RESULTS)/6_final.def

check-vt: place
	$(PYTHON) flow/check_vt.py $(BUILD)/place/tauranga_dre.def $(wildcard $(FINAL_DEF))

# ---------------------------------------------------------------------------
# Whole sign-off: every stage from the RTL to the views, sign-off's command, and the project's own checks

SIGNOFF_DIR := $(BUILD)/signoff/tauranga_dre
FINAL_NETLIST := $(BUILD)/views/tauranga_dre.v

.PHONY: check-clock signoff

check-clock: finish
	$(PYTHON) flow/check_clock.py $(BUILD)/finish/6_clock.txt

# Each step runs even when an earlier one fails, and the target fails if any did.
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-vt check-clock || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory fourstate fourstate-netlist || status=1; \
	exit $$status
