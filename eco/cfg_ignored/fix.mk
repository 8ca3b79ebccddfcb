# Release 1.2: the CFG_IGNORED trailer flag as a metal fix on the 1.1 layout
#
# The 1.1 RTL, tests and scripts stay as they are, so that the base layout
# is rebuilt unchanged. The change to RTL and tests is a patch applied to a
# copy, synthesis of the copy serves the equivalence checks, and the fix
# itself is a script on the routed base.

FIX := cfg_ignored
FIX_HOME := eco/$(FIX)
FIX_DIR := $(BUILD)/$(FIX)
FIX_SOURCE := $(FIX_DIR)/src
FIX_PATCHES := $(FIX_HOME)/rtl.patch $(FIX_HOME)/tests.patch
FIX_RESULTS := $(ORFS_WORK)/results/asap7/tauranga_dre/$(FIX)
FIX_REPORTS := $(ORFS_WORK)/reports/asap7/tauranga_dre/$(FIX)
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_CONFIG := signoff/tauranga_dre_$(FIX).toml

# The spare gates of flow/config.mk, which are all the fix logic may use
FIX_CELLS := $(foreach cell,INVx2 NAND2x1 NOR2x1 AO22x1 AOI21x1 OAI21x1 BUFx4,$(cell)_ASAP7_75t_L)

# Margins of the fix's own paths on the extracted layout, in ps past the
# SDC's uncertainty, as the post-route ECO keeps them
FIX_HOLD_MARGIN := 14
FIX_SETUP_MARGIN := 0
FIX_ROUTE_THREADS := 4

.PHONY: fix-source fix-synth fix-logic fix fix-finish

# patched copy of the RTL and tests
$(FIX_DIR)/source.inputs: FORCE
	$(call content_stamp,sha256sum $$(git ls-files rtl model tb tests design.json) $(FIX_PATCHES))

$(FIX_DIR)/source.done: $(FIX_DIR)/source.inputs
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	cp -r rtl model tb tests design.json $(FIX_SOURCE)/
	for patch in $(FIX_PATCHES); do patch -d $(FIX_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

fix-source: $(FIX_DIR)/source.done

# synthesis of the patched RTL, for the equivalence checks only; the
# synthesis rules skip it when the copy's content is unchanged
fix-synth: $(FIX_DIR)/source.done
	@mkdir -p $(FIX_SYNTH_DIR)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FIX_SYNTH_DIR) \
	  RTL_FILES="$(addprefix $(FIX_SOURCE)/,$(shell git ls-files rtl))"

# the fix's logic mapped onto the spare types (tools/fix.mk)
FIX_LOGIC_NETLIST := $(FIX_DIR)/logic/fix_logic.v

fix-logic: $(FIX_LOGIC_NETLIST)

# the fix on the routed base, then the final reports and GDS of the variant
$(FIX_DIR)/fix.inputs: $(STAMPS)/finish.done $(FIX_LOGIC_NETLIST) FORCE
	$(call content_stamp,cat $(STAMPS)/finish.inputs; sha256sum $(FIX_HOME)/fix.tcl $(FIX_LOGIC_NETLIST); \
	  echo $(FIX_HOLD_MARGIN) $(FIX_SETUP_MARGIN) $(FIX_ROUTE_THREADS))

$(FIX_DIR)/fix.done: $(FIX_DIR)/fix.inputs $(FIX_LOGIC_NETLIST)
	rm -rf $(FIX_RESULTS) $(FIX_REPORTS)
	mkdir -p $(FIX_RESULTS)
	$(ORFS) FLOW_VARIANT=$(FIX) run RUN_SCRIPT=$(CURDIR)/$(FIX_HOME)/fix.tcl FIX_BASE_DB=$(RESULTS)/6_final.odb \
	  FIX_NETLIST=$(abspath $(FIX_LOGIC_NETLIST)) FIX_TAKEN=$(abspath $(FIX_DIR))/spares_taken.tsv \
	  FIX_REPORT=$(abspath $(FIX_DIR))/fix_report.txt FIX_REGISTERS=$(abspath $(FIX_DIR))/registers.txt \
	  FIX_HOLD_MARGIN=$(FIX_HOLD_MARGIN) \
	  FIX_SETUP_MARGIN=$(FIX_SETUP_MARGIN) FIX_ROUTE_THREADS=$(FIX_ROUTE_THREADS) RUN_LOG_NAME_STEM=6_fix
	test -f $(FIX_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(FIX) do-6_report
	$(ORFS) FLOW_VARIANT=$(FIX) do-gds
	touch $@

fix: $(FIX_DIR)/fix.done

# every path of the fix: setup at SS and hold at FF in both modes, each
# corner and mode in a session of its own as sign-off times them
FIX_PATH_RUNS := func:slow func:fast shift:slow shift:fast

.PHONY: fix-paths
fix-paths: $(FIX_DIR)/fix.done
	for run in $(FIX_PATH_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ORFS) FLOW_VARIANT=$(FIX) run RUN_SCRIPT=$(CURDIR)/$(FIX_HOME)/fix_paths.tcl CORNERS=$$corner \
	    FIX_PATHS_DB=$(FIX_RESULTS)/6_final.odb FIX_PATHS_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    FIX_PATHS_SPEF=$(FIX_RESULTS)/6_final.spef FIX_TAKEN=$(abspath $(FIX_DIR))/spares_taken.tsv \
	    FIX_PATHS_OUT=$(abspath $(FIX_DIR))/paths_$${mode}_$$corner.txt RUN_LOG_NAME_STEM=6_fix_paths_$${mode}_$$corner \
	    > $(FIX_DIR)/paths_$${mode}_$$corner.log; \
	done
	for run in $(FIX_PATH_RUNS); do \
	  echo "$${run%:*} mode, $${run#*:} corner"; cat $(FIX_DIR)/paths_$${run%:*}_$${run#*:}.txt; echo; \
	done > $(FIX_DIR)/fix_paths.txt
	cat $(FIX_DIR)/fix_paths.txt

# hand-off views of the fixed layout, as those of the base
FIX_VIEWS := $(FIX_DIR)/views

$(FIX_DIR)/views.inputs: $(FIX_DIR)/fix.done FORCE
	$(call content_stamp,cat $(FIX_DIR)/fix.inputs; sha256sum $(filter-out $(STAMPS)/%,$(VIEWS_INPUTS)))

$(FIX_DIR)/views.done: $(FIX_DIR)/views.inputs
	$(call write_views,$(FIX_RESULTS),$(FIX_VIEWS),FLOW_VARIANT=$(FIX))
	touch $@

.PHONY: fix-views fix-check-views
fix-views: $(FIX_DIR)/views.done

fix-check-views: fix-views
	$(MAKE) --no-print-directory -o $(STAMPS)/views.done check-views VIEWS=$(FIX_VIEWS) RESULTS=$(FIX_RESULTS) \
	  VIEW_CHECK_DIR=$(FIX_DIR)/views_check

# Spare cells of the fixed layout, with the spares that the fix took
.PHONY: check-spares-taken check-spares-taken-bad check-base check-base-bad
check-spares-taken: $(FIX_DIR)/fix.done
	$(CHECK_SPARES) --def $(FIX_RESULTS)/6_final.def --reference $(BUILD)/place/tauranga_dre.def \
	  --taken $(FIX_DIR)/spares_taken.tsv | tee $(FIX_DIR)/spares.txt

# A placed design with one NAND2 wired into a net passes with that spare
# listed as taken, and must fail once the list also names a spare still idle.
check-spares-taken-bad: place
	$(CHECK_SPARES) --take-one-spare $(BUILD)/place/tauranga_dre.def --taken-out $(BUILD)/place/spare_taken.tsv \
	  --idle-out $(BUILD)/place/spare_idle.tsv > $(BUILD)/place/spare_taken.def
	$(CHECK_SPARES) --def $(BUILD)/place/spare_taken.def --reference $(BUILD)/place/tauranga_dre.def \
	  --taken $(BUILD)/place/spare_taken.tsv > $(BUILD)/place/spare_taken.log
	if $(CHECK_SPARES) --def $(BUILD)/place/spare_taken.def --reference $(BUILD)/place/tauranga_dre.def \
	  --taken $(BUILD)/place/spare_idle.tsv > $(BUILD)/place/spare_idle.log; then \
		echo "check_spares.py passed an idle spare listed as taken"; exit 1; fi
	grep -q "^FAIL taken spare .* drives nothing" $(BUILD)/place/spare_idle.log
	echo "check_spares.py rejects the idle spare listed as taken"

# Base layers of the fixed layout against the 1.1 layout it started from:
# the same cells in the same places, and no change in the GDS below M1
CHECK_BASE = $(PYTHON_EXE) flow/check_base_layers.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4

check-base: $(FIX_DIR)/fix.done
	$(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(FIX_RESULTS)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(FIX_RESULTS)/6_final.gds | tee $(FIX_DIR)/base_layers.txt

# The check must reject a DEF with one cell moved by a site and another
# resized, and a GDS with one cell instance moved.
BASE_BAD := $(FIX_DIR)/base_bad

check-base-bad: finish
	mkdir -p $(BASE_BAD)
	$(CHECK_BASE) --write-bad-def $(RESULTS)/6_final.def $(BASE_BAD)/6_final.def \
	  --write-bad-gds $(RESULTS)/6_final.gds $(BASE_BAD)/6_final.gds
	if $(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(BASE_BAD)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(RESULTS)/6_final.gds > $(BASE_BAD)/def.log; then \
	  echo "check_base_layers.py passed a moved and a resized cell"; exit 1; fi
	grep -q "^FAIL DEF: 1 components moved" $(BASE_BAD)/def.log
	grep -q "^FAIL DEF: 1 components with another master" $(BASE_BAD)/def.log
	if $(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(RESULTS)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(BASE_BAD)/6_final.gds > $(BASE_BAD)/gds.log; then \
	  echo "check_base_layers.py passed a moved cell instance"; exit 1; fi
	grep -q "^FAIL GDS: .* XOR holds" $(BASE_BAD)/gds.log
	echo "check_base_layers.py rejects the moved and resized cells"

# Sign-off of release 1.2: sign-off's command on the fixed layout, and the
# project's own checks of it. Each step runs even when an earlier one fails.
# The four-state run takes the patched RTL and its synthesis, as for the
# base: in the routed netlist scan_out comes from chain flops that no reset
# reaches, so it is unknown in mode func by design.
FIX_SIGNOFF_DIR := $(BUILD)/signoff/tauranga_dre_$(FIX)
FIX_NETLIST := $(FIX_VIEWS)/$(TOP).v

.PHONY: fix-signoff
fix-signoff: fix-views fix-synth
	status=0; \
	signoff run $(FIX_CONFIG) --out $(FIX_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory check-base check-base-bad || status=1; \
	$(MAKE) --no-print-directory check-spares-taken check-spares-taken-bad || status=1; \
	$(MAKE) --no-print-directory fix-paths fix-equiv fix-check-views || status=1; \
	$(PYTHON) flow/check_clock.py $(FIX_REPORTS)/6_clock.txt || status=1; \
	$(PYTHON) flow/check_vt.py $(BUILD)/place/tauranga_dre.def $(FIX_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FIX_NETLIST) SCAN_DIR=$(FIX_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory fourstate RTL_FILES="$(addprefix $(FIX_SOURCE)/,$(shell git ls-files rtl))" || status=1; \
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(FIX_SYNTH_DIR)/$(TOP).v || status=1; \
	exit $$status

# CI of release 1.2: the patched model's tests, its generated cases against
# the patched ones, and sign-off's function groups on the patched RTL, bench
# and cases, with the fault that plants the 1.1 RTL
.PHONY: fix-ci
fix-ci: $(FIX_DIR)/source.done
	$(PYTHON) -m pytest -q $(FIX_SOURCE)/model/test_model.py
	rm -rf $(FIX_DIR)/ci/cases
	$(PYTHON) $(FIX_SOURCE)/model/gen_cases.py --output $(FIX_DIR)/ci/cases
	diff -r -q $(FIX_SOURCE)/tests/cases $(FIX_DIR)/ci/cases
	signoff run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(FIX_DIR)/ci/function

include tools/fix.mk
