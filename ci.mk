# Continuous integration: model tests, generated cases, sign-off's function groups, both layouts through placement
# with their floorplan and spare checks, the release 2.0 floorplan against its record, equivalence of the placed
# netlist, the early sign-off run of every configuration, the SRAM wrappers' assertions against a closed gate, the
# whole-frame bench on 64-line frames, and the bench on RTL copies with one SRAM clock fault or one fault that must
# change output beats at the ports.

SIGNOFF_CONFIG := signoff/tauranga_dre.toml
SIGNOFF_CONFIGS := tauranga_dre tauranga_dre_1100 tauranga_dre_compact tauranga_dre_compact_1100
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-model ci-cases ci-function ci-early ci-outlines check-feed-points check-floorplan-record \
	check-merge-models ci-full-frame-bench clock-faults-bad port-faults-bad

ci: ci-model ci-cases check-merge-models ci-full-frame-bench check-feed-points ci-function ci-outlines check-floorplan-record \
	check-spares-taken-bad equiv ci-early scan-shift scan-capture-bad check-vt fourstate fourstate-netlist gate-closed check-gate-open \
	clock-faults clock-faults-bad port-faults port-faults-bad
	@echo "ci: every step passed"

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# The committed cases must be exactly what the generator writes. The timing
# models' cases in tests/cases/merge have a generator of their own.
MERGE_CASES := tests/cases/merge

ci-cases:
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/gen_cases.py --output $(CI_DIR)/cases
	diff -r -q -x merge tests/cases $(CI_DIR)/cases

# The timing-model merge of the views (flow/merge_models.py) on small model
# pairs: the good pair is merged, and each bad case, written from it by
# tests/check_merge_models.py, is refused with its own message. The check
# itself must fail on a case that names another message and on a case that
# the merge accepts.
MERGE_CHECK = $(PYTHON) tests/check_merge_models.py

check-merge-models:
	rm -rf $(CI_DIR)/merge
	mkdir -p $(CI_DIR)/merge
	$(MERGE_CHECK) --cases $(MERGE_CASES) --write $(CI_DIR)/merge/written
	cp $(MERGE_CASES)/good_* $(CI_DIR)/merge/written/
	diff -r -q $(MERGE_CASES) $(CI_DIR)/merge/written
	$(MERGE_CHECK) --cases $(MERGE_CASES) | tee $(CI_DIR)/merge/check.log
	cp -r $(MERGE_CASES) $(CI_DIR)/merge/other_message
	sed -i '1s/refused: "tables differ in size"/refused: "tables differ in shape"/' \
	  $(CI_DIR)/merge/other_message/shift_other_size.lib
	if $(MERGE_CHECK) --cases $(CI_DIR)/merge/other_message > $(CI_DIR)/merge/other_message.log; then \
	  echo "check_merge_models.py passed a case refused with another message"; exit 1; fi
	grep -q '^FAIL shift_other_size.lib: refused with .*, not "tables differ in shape"$$' $(CI_DIR)/merge/other_message.log
	cp -r $(MERGE_CASES) $(CI_DIR)/merge/accepted
	sed '1s|.*|/* merge case: nothing; refused: "anything" */|' $(MERGE_CASES)/good_shift.lib \
	  > $(CI_DIR)/merge/accepted/shift_unchanged.lib
	if $(MERGE_CHECK) --cases $(CI_DIR)/merge/accepted > $(CI_DIR)/merge/accepted.log; then \
	  echo "check_merge_models.py passed a case that the merge accepts"; exit 1; fi
	grep -q '^FAIL shift_unchanged.lib: merged, not refused' $(CI_DIR)/merge/accepted.log
	echo "the merge refuses each bad case with its own message and merges the good pair; the check fails on" \
	  "a case refused with another message and on one that the merge accepts"

# So must the feed points that sign-off reads, from each outline's settings.
check-feed-points:
	mkdir -p $(CI_DIR)
	$(PYTHON) flow/feed_points.py flow/outlines/full.toml --out $(CI_DIR)/tauranga_dre.feed.toml
	$(PYTHON) flow/feed_points.py flow/outlines/compact.toml --out $(CI_DIR)/tauranga_dre_compact.feed.toml
	diff signoff/tauranga_dre.feed.toml $(CI_DIR)/tauranga_dre.feed.toml
	diff signoff/tauranga_dre_compact.feed.toml $(CI_DIR)/tauranga_dre_compact.feed.toml

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# both outlines placed at 909 ps, each with its floorplan and spare checks
ci-outlines:
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline ci-flow; done

# Release 2.0's layout is rebuilt from each new netlist with its macros, pins
# and grid as release 2.0 placed them, so that it stays a drop-in for the
# chips that use it. They are compared with that placed design's record.
FLOORPLAN_RECORD := flow/outlines/full.floorplan
FLOORPLAN_DIGEST = $(PYTHON) flow/floorplan_digest.py $(addprefix --macro ,fakeram_256x64 fakeram_256x128 fakeram7_128x64 \
	fakeregfile_128x64)

# The comparison must reject the same placement with one macro moved.
check-floorplan-record:
	$(MAKE) --no-print-directory OUTLINE=full place
	$(FLOORPLAN_DIGEST) $(BUILD)/place/tauranga_dre.def --reference $(FLOORPLAN_RECORD)
	$(PYTHON) flow/check_floorplan.py --settings flow/outlines/full.toml $(addprefix --lef ,$(LEFS)) \
	  --crowd-pin-edge $(BUILD)/place/tauranga_dre.def > $(BUILD)/place/record_moved_macro.def
	if $(FLOORPLAN_DIGEST) $(BUILD)/place/record_moved_macro.def --reference $(FLOORPLAN_RECORD) \
	  > $(BUILD)/place/record_moved_macro.log; then \
	  echo "floorplan_digest.py passed a moved macro"; exit 1; fi
	grep -q "differs in macro$$" $(BUILD)/place/record_moved_macro.log
	echo "the release 2.0 floorplan rebuilds as recorded, and a moved macro is rejected"

# Each configuration judges the placed design of its own outline.
ci-early: ci-outlines
	for config in $(SIGNOFF_CONFIGS); do \
	  case $$config in *compact*) placed=$(BUILD)/compact/place/tauranga_dre.def ;; *) placed=$(BUILD)/place/tauranga_dre.def ;; esac; \
	  signoff run signoff/$$config.toml --early $$placed --out $(CI_DIR)/early_$$config || exit 1; \
	done

# layout picture of each outline (generated files, committed)
PICTURE := doc/images/$(if $(filter full,$(OUTLINE)),layout,layout_$(OUTLINE)).png

.PHONY: picture
picture: finish
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.def $(PICTURE)

# ---------------------------------------------------------------------------
# Scan shift simulation and Vt mix of a layout

# The chain list comes from the netlist itself: every chain's flop count and
# inverting hops, which the testbench expects at scan_out, and for the capture
# test the place of the flop that drives the synchronized reset and of the
# s_ana_tready register. SCAN_NETLIST can name the routed netlist instead of
# the placed one.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR := $(LAYOUT_DIR)/scan
SCAN_WATCH := --watch rst=u_reset_sync.second_stage --watch s_ana_tready=u_ana_rx.s_ana_tready

.PHONY: scan-shift scan-capture-bad check-vt

scan-shift: $(CELL_MODELS) $(LVT_GATE_MODEL) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.txt \
	  --capture $(SCAN_DIR)/capture.txt $(SCAN_WATCH)
	$(call scan_shift_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt) 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -q "^scan shift: PASS" $(SCAN_DIR)/shift.log
	$(call scan_capture_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/capture.txt) 2>&1 \
	  | tee $(SCAN_DIR)/capture.log
	grep -q "^scan capture: PASS" $(SCAN_DIR)/capture.log

# The capture test must fail when the flop it loads for rst is not the one
# that drives it: here its neighbour on the chain.
scan-capture-bad: scan-shift
	awk '$$1 == "watch" && $$2 == "rst" { $$4 = $$4 > 0 ? $$4 - 1 : $$4 + 1 } { print }' $(SCAN_DIR)/capture.txt \
	  > $(SCAN_DIR)/capture_moved.txt
	! cmp -s $(SCAN_DIR)/capture.txt $(SCAN_DIR)/capture_moved.txt
	if $(call scan_capture_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/capture_moved.txt) \
	  > $(SCAN_DIR)/capture_moved.log 2>&1; then \
	  echo "the capture test passed with rst loaded into another flop"; exit 1; fi
	grep -q "^scan capture: FAIL" $(SCAN_DIR)/capture_moved.log
	grep -q "rst loaded with 1 gave s_ana_tready 1" $(SCAN_DIR)/capture_moved.log
	echo "the capture test rejects rst loaded into another flop"

FINAL_DEF := $(RESULTS)/6_final.def

check-vt: place
	$(PYTHON) flow/check_vt.py $(LAYOUT_DIR)/place/tauranga_dre.def $(wildcard $(FINAL_DEF))

# ---------------------------------------------------------------------------
# Whole sign-off: every stage from the RTL to the views, sign-off's command, and the project's own checks

FINAL_NETLIST := $(LAYOUT_DIR)/views/tauranga_dre.v

.PHONY: check-clock check-clock-bad signoff

check-clock: finish
	$(PYTHON) flow/check_clock.py $(LAYOUT_DIR)/finish/6_clock.txt

# The check must reject a report that lacks one SRAM clock pin at the fast
# corner.
check-clock-bad: finish
	awk '/^fast +SRAM / && !dropped { dropped = 1; next } { print }' $(LAYOUT_DIR)/finish/6_clock.txt \
	  > $(LAYOUT_DIR)/finish/clock_missing_sram.txt
	! cmp -s $(LAYOUT_DIR)/finish/6_clock.txt $(LAYOUT_DIR)/finish/clock_missing_sram.txt
	if $(PYTHON) flow/check_clock.py $(LAYOUT_DIR)/finish/clock_missing_sram.txt \
	  > $(LAYOUT_DIR)/finish/clock_missing_sram.log; then \
	  echo "check_clock.py passed a report without one SRAM pin's figures"; exit 1; fi
	grep -q "^FAIL SRAM clock pin .* has no lead and edge at the fast corner" $(LAYOUT_DIR)/finish/clock_missing_sram.log
	echo "check_clock.py rejects the report without one SRAM pin's figures"

# Both layouts, every configuration and the project's own checks of each
# layout. Each step runs even when an earlier one fails, and the target fails
# if any did.
.PHONY: layouts layout-checks
layouts:
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline views || exit 1; done

layout-checks:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan check-vt check-clock check-clock-bad || status=1; \
	$(MAKE) --no-print-directory check-spares check-spares-bad check-spares-final check-spares-taken-bad || status=1; \
	$(MAKE) --no-print-directory check-views check-views-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# A release is signed off with its bars, under which an open item fails;
# SIGNOFF_FLAGS= gives the plain runs of day-to-day work.
SIGNOFF_FLAGS ?= --release

signoff: layouts
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline layout-checks || status=1; done; \
	$(MAKE) --no-print-directory check-base-bad check-floorplan-record || status=1; \
	$(MAKE) --no-print-directory fourstate fourstate-netlist || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Read-back of the hand-off views

# The kit's Liberty of one corner, as the flow reads it, and the SRAM views
VIEW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(SRAM_LIBS)
VIEW_CHECK_DIR := $(LAYOUT_DIR)/views_check
PYTHON_EXE ?= $(PYTHON)
CHECK_VIEWS = $(PYTHON_EXE) flow/check_views.py --views $(VIEWS) --top $(TOP) --def $(RESULTS)/6_final.def \
	--pin-plan flow/pin_plan.txt --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach grade,$(GRADES),--mode func_$(firstword $(subst :, ,$(grade)))=$(VIEW_CHECK_DIR)/func_$(firstword $(subst :, ,$(grade))).sdc) \
	--mode shift=constraints/shift.sdc \
	--slow-libs $(call VIEW_CELL_LIBS,SS) --fast-libs $(call VIEW_CELL_LIBS,FF) \
	--timer $(OPENROAD_EXE) --timer-script flow/check_views.tcl --allowed-warnings tools/timer_warnings.txt

.PHONY: check-views check-views-bad

# The functional SDC of each grade as the read-back times it: the grade's
# period, then the project's SDC
.PHONY: view-grade-sdcs
view-grade-sdcs:
	mkdir -p $(VIEW_CHECK_DIR)
	for grade in $(GRADES); do \
	  printf 'set ::env(FUNC_PERIOD_PS) %s\nsource %s\n' $${grade#*:} $(CURDIR)/constraints/func.sdc \
	    > $(VIEW_CHECK_DIR)/func_$${grade%:*}.sdc; \
	done

# The port table goes beside the views, for the integration notes.
check-views: views view-grade-sdcs
	$(CHECK_VIEWS) --work $(VIEW_CHECK_DIR)/views --table $(VIEWS)/$(TOP)_ports.txt

# The read-back must reject a LEF with one south pin moved out of the pin
# plan's order, one with a pin renamed, a FF model whose hold arcs at one
# input are 3 ps short, which makes it optimistic there, an SS model whose
# rst_n arc counts the clock latency (the merge without the bound's arc), and
# a FF model without the scan_en arcs.
SHORT_HOLD_PIN := s_equ_tvalid

check-views-bad: views view-grade-sdcs
	mkdir -p $(VIEW_CHECK_DIR)
	awk '/^  PIN s_ana_tdata\[0\]$$/ { pin = 1 } pin && /^ +RECT / { $$0 = "        RECT  258 0 258.024 0.192 ;"; pin = 0 } { print }' \
	  $(VIEWS)/$(TOP).lef > $(VIEW_CHECK_DIR)/moved_pin.lef
	sed 's/^\(  \(PIN\|END\) \)s_equ_tvalid$$/\1s_equ_valid/' $(VIEWS)/$(TOP).lef > $(VIEW_CHECK_DIR)/renamed_pin.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CHECK_DIR)/moved_pin.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CHECK_DIR)/renamed_pin.lef
	for defect in moved_pin renamed_pin; do \
	  if $(CHECK_VIEWS) --work $(VIEW_CHECK_DIR)/$$defect --lef $(VIEW_CHECK_DIR)/$$defect.lef \
	    > $(VIEW_CHECK_DIR)/$$defect.log; then \
	    echo "check_views.py passed $$defect.lef"; exit 1; fi; \
	done
	grep -q "the south edge does not follow the pin plan's order" $(VIEW_CHECK_DIR)/moved_pin.log
	grep -q "the pin plan names s_equ_tvalid, which the LEF lacks" $(VIEW_CHECK_DIR)/renamed_pin.log
	awk -v pin='pin("$(SHORT_HOLD_PIN)")' ' \
	  index($$0, pin) { inside = 1 } \
	  inside && /timing\(\)/ { hold = 0 } \
	  inside && /timing_type : hold_rising/ { hold = 1 } \
	  hold && /^ *(values\()?"/ { \
	    start = index($$0, "\""); stop = start + index(substr($$0, start + 1), "\""); \
	    count = split(substr($$0, start + 1, stop - start - 1), values, ","); \
	    text = values[1] - 3; \
	    for (i = 2; i <= count; i++) text = text "," values[i] - 3; \
	    $$0 = substr($$0, 1, start) text substr($$0, stop) } \
	  inside && /^    }$$/ { inside = 0; hold = 0 } \
	  { print }' $(VIEWS)/$(TOP)_ff.lib > $(VIEW_CHECK_DIR)/short_hold_ff.lib
	test "$$(diff $(VIEWS)/$(TOP)_ff.lib $(VIEW_CHECK_DIR)/short_hold_ff.lib | grep -c '^>')" -eq 16
	if $(CHECK_VIEWS) --work $(VIEW_CHECK_DIR)/short_hold --liberty FF=$(VIEW_CHECK_DIR)/short_hold_ff.lib \
	  > $(VIEW_CHECK_DIR)/short_hold.log; then \
	  echo "check_views.py passed short_hold_ff.lib"; exit 1; fi
	grep -q "Liberty FF func_[0-9]*: $(SHORT_HOLD_PIN) hold: .* optimistic by" $(VIEW_CHECK_DIR)/short_hold.log
	$(PYTHON) flow/merge_models.py $(RESULTS)/7_views_func_ss.lib $(RESULTS)/7_views_shift/$(TOP)_ss.lib \
	  $(VIEW_CHECK_DIR)/latency_reset_ss.lib
	if $(CHECK_VIEWS) --work $(VIEW_CHECK_DIR)/latency_reset --liberty SS=$(VIEW_CHECK_DIR)/latency_reset_ss.lib \
	  > $(VIEW_CHECK_DIR)/latency_reset.log; then \
	  echo "check_views.py passed latency_reset_ss.lib"; exit 1; fi
	grep -q "Liberty SS func_[0-9]*: rst_n setup: .* optimistic by" $(VIEW_CHECK_DIR)/latency_reset.log
	awk '/^    pin\("scan_en"\) \{$$/ { pin = 1 } \
	  pin && /^      timing\(\) \{$$/ { skip = 1 } \
	  !skip { print } \
	  skip && /^      \}$$/ { skip = 0 } \
	  pin && /^    \}$$/ { pin = 0 }' $(VIEWS)/$(TOP)_ff.lib > $(VIEW_CHECK_DIR)/no_scan_enable_ff.lib
	test "$$(diff $(VIEWS)/$(TOP)_ff.lib $(VIEW_CHECK_DIR)/no_scan_enable_ff.lib | grep -c '^<.*timing()')" -eq 2
	if $(CHECK_VIEWS) --work $(VIEW_CHECK_DIR)/no_scan_enable --liberty FF=$(VIEW_CHECK_DIR)/no_scan_enable_ff.lib \
	  > $(VIEW_CHECK_DIR)/no_scan_enable.log; then \
	  echo "check_views.py passed no_scan_enable_ff.lib"; exit 1; fi
	grep -q "Liberty FF shift: scan_en hold: timed in only one of netlist and model" $(VIEW_CHECK_DIR)/no_scan_enable.log
	echo "check_views.py rejects the moved and the renamed pin, the short hold arcs at $(SHORT_HOLD_PIN), the rst_n arc" \
	  "that counts the clock latency and the model without scan_en arcs"

# ---------------------------------------------------------------------------
# Setup slack by group on the placed design, after the tree, at global route
# and on the extracted final layout, against the flow's repair margin

GAP_STAGES := place:3_place.odb:0 cts:4_cts.odb:1 grt:5_1_grt.odb:1 final:6_final.odb:1

.PHONY: gap-report
gap-report: finish
	mkdir -p $(PATHS_DIR)
	for stage in $(GAP_STAGES); do \
	  IFS=: read name db tree <<< "$$stage"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gap_report.tcl CORNERS=slow GAP_REPORT_DB=$(RESULTS)/$$db \
	    GAP_REPORT_SDC=$(CURDIR)/constraints/func.sdc GAP_REPORT_TREE=$$tree \
	    GAP_REPORT_SPEF=$$([ $$name = final ] && echo $(RESULTS)/6_final.spef) \
	    GAP_REPORT_MARGIN=$$(sed -n 's/^export REPAIR_SETUP_MARGIN = //p' flow/config.mk) \
	    GAP_REPORT_OUT=$(abspath $(PATHS_DIR))/gap_$$name.txt RUN_LOG_NAME_STEM=8_gap_$$name > $(PATHS_DIR)/gap_$$name.log; \
	done
	cat $(PATHS_DIR)/gap_*.txt

# ---------------------------------------------------------------------------
# Functional hold buffers traced to their launch and capture registers and
# the clock branches between them, at FF in func. HOLD_TRACE_STAGE=cts reads
# the database after the tree and its repair, on placement parasitics.

HOLD_TRACE_STAGE ?= final
HOLD_TRACE_DB = $(RESULTS)/$(if $(filter cts,$(HOLD_TRACE_STAGE)),4_cts.odb,6_final.odb)
HOLD_TRACE_SPEF = $(if $(filter cts,$(HOLD_TRACE_STAGE)),,$(RESULTS)/6_final.spef)
HOLD_TRACE_NAME = hold_trace$(if $(filter cts,$(HOLD_TRACE_STAGE)),_cts)

.PHONY: hold-trace
hold-trace: $(if $(filter cts,$(HOLD_TRACE_STAGE)),cts,finish)
	mkdir -p $(PATHS_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_trace.tcl CORNERS=fast HOLD_TRACE_DB=$(HOLD_TRACE_DB) \
	  HOLD_TRACE_SDC=$(CURDIR)/constraints/func.sdc HOLD_TRACE_SPEF=$(HOLD_TRACE_SPEF) \
	  HOLD_TRACE_OUT=$(abspath $(PATHS_DIR))/$(HOLD_TRACE_NAME).txt \
	  HOLD_TRACE_BUFFERS=$(abspath $(PATHS_DIR))/$(HOLD_TRACE_NAME)_buffers.tsv RUN_LOG_NAME_STEM=8_$(HOLD_TRACE_NAME) \
	  > $(PATHS_DIR)/$(HOLD_TRACE_NAME).log
	sed -n '/^by cause$$/,/^$$/p;/^configuration copies/,$$p' $(PATHS_DIR)/$(HOLD_TRACE_NAME).txt

# ---------------------------------------------------------------------------
# Worst paths of the final layout: hold at FF in each mode, setup at SS in func, and the hold buffers by class

PATHS_DIR := $(LAYOUT_DIR)/paths
PATH_SPEF ?= $(RESULTS)/6_final.spef
PATH_COUNT ?= 20

.PHONY: path-report

path-report: finish
	mkdir -p $(PATHS_DIR)
	for run in func:fast shift:fast func:slow; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_report.tcl CORNERS=$$corner PATH_REPORT_DB=$(RESULTS)/6_final.odb \
	    PATH_REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc PATH_REPORT_SPEF=$(abspath $(PATH_SPEF)) \
	    PATH_REPORT_OUT=$(abspath $(PATHS_DIR))/$${mode}_$$corner PATH_REPORT_COUNT=$(PATH_COUNT) \
	    RUN_LOG_NAME_STEM=8_paths_$${mode}_$$corner > $(PATHS_DIR)/$${mode}_$$corner.log; \
	done
	cat $(PATHS_DIR)/func_fast.txt

# ---------------------------------------------------------------------------
# scan_en loads in shift (setup at SS, hold at FF, the tree's delay) and the
# rst_n bound in func, on the final layout. Without the driving cells, func
# gives the clock at the synchronizer as the timing model sees it.

PORT_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc

.PHONY: port-report
port-report: finish
	mkdir -p $(PATHS_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(PATHS_DIR)/func_undriven.sdc
	for run in shift:slow shift:fast func:slow func:fast func_undriven:slow func_undriven:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  case $$mode in shift) sdc=$(PORT_SHIFT_SDC);; func) sdc=$(CURDIR)/constraints/func.sdc;; \
	    *) sdc=$(abspath $(PATHS_DIR))/func_undriven.sdc;; esac; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_report.tcl CORNERS=$$corner PORT_REPORT_DB=$(RESULTS)/6_final.odb \
	    PORT_REPORT_SDC=$$sdc PORT_REPORT_SPEF=$(RESULTS)/6_final.spef \
	    PORT_REPORT_OUT=$(abspath $(PATHS_DIR))/ports_$${mode}_$$corner RUN_LOG_NAME_STEM=8_ports_$${mode}_$$corner \
	    > $(PATHS_DIR)/ports_$${mode}_$$corner.log; \
	done
	cat $(PATHS_DIR)/ports_*.txt

# ---------------------------------------------------------------------------
# Power of a sign-off run by group, by unit and by SRAM, and the hold buffers
# of the layout by class and cause, from the hold trace's table (make
# hold-trace first). POWER_SIGNOFF names the sign-off output folder, which
# must be of this outline's final layout. The 1.1 GHz grade is the same
# layout, so only POWER_SIGNOFF changes.

POWER_SIGNOFF ?= $(BUILD)/signoff/$(TOP)$(if $(filter compact,$(OUTLINE)),_compact)
POWER_DIR ?= $(LAYOUT_DIR)/power
HOLD_BUFFERS ?= $(PATHS_DIR)/hold_trace_buffers.tsv

.PHONY: power-report
power-report:
	mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_report.py $(POWER_SIGNOFF) --lef $(LEFS) --liberty $(call VIEW_CELL_LIBS,TT) \
	  --hold-buffers $(HOLD_BUFFERS) --def $(FINAL_DEF) --out $(POWER_DIR)/$(notdir $(POWER_SIGNOFF)).txt

# ---------------------------------------------------------------------------
# SRAM clock gates open no wider than their accesses on the workload
# Each enable looks one cycle ahead and every gate is open through reset, so a
# gate may open without an access only in the reset cycles and the cycle after
# (and at the box filter's row starts, none on the workload). A gate that
# stays open, as the free-running clock did, fails the bound. The bound must
# also reject a count with one gate open in every cycle.
GATE_OPEN_BOUND := 8

.PHONY: check-gate-open
check-gate-open:
	$(MAKE) --no-print-directory sram-access SRAM_OPEN_BOUND=$(GATE_OPEN_BOUND)
	awk '!done && /^sram_pin / && $$10 >= 0 { $$10 = $$4; done = 1 } { print }' $(SRAM_ACCESS_DIR)/run.log \
	  > $(SRAM_ACCESS_DIR)/run_open.log
	if $(PYTHON) flow/sram_access.py table --pins $(SRAM_ACCESS_DIR)/counters.tsv --log $(SRAM_ACCESS_DIR)/run_open.log \
	  --scope $(BENCH_TOP).dut --open-bound $(GATE_OPEN_BOUND) > $(SRAM_ACCESS_DIR)/run_open.txt; then \
	  echo "check-gate-open: a gate open in every cycle passed the bound"; exit 1; fi
	grep -q "^FAIL .* open without an access in" $(SRAM_ACCESS_DIR)/run_open.txt
	@echo "check-gate-open: every gate within $(GATE_OPEN_BOUND) cycles of its accesses, and a gate open in every cycle is rejected"

# An unchanged copy of the RTL must fail the clock fault target, since its
# run passes
clock-faults-bad:
	if $(MAKE) --no-print-directory clock-faults CLOCK_FAULTS=none; then \
	  echo "clock-faults-bad: an unchanged copy passed the clock fault target"; exit 1; fi
	@echo "clock-faults-bad: the clock fault target failed on an unchanged copy"

# An unchanged copy of the RTL must fail the port fault target, since its run
# passes
port-faults-bad:
	if $(MAKE) --no-print-directory port-faults PORT_FAULTS=none; then \
	  echo "port-faults-bad: an unchanged copy passed the port fault target"; exit 1; fi
	@echo "port-faults-bad: the port fault target failed on an unchanged copy"

# ---------------------------------------------------------------------------
# whole frames
# The bench streams whole 2,048 x 2,048 frames from the vector files that the
# generator writes, one folder for each run. The files are written again only
# when the content of the generator or the model changes (the generator reads
# NUM_SEGMENTS from the top RTL). A run passes on BENCH PASS with exit
# status 0, and every run is made before a target fails on any of them.
FULL_FRAME_DIR := $(SIM_DIR)/full_frames
FULL_FRAME_VECTORS := build/full_frames
FULL_FRAME_RUNS := workload flat
FULL_FRAME_TOP := full_frame_tb
FULL_FRAME_BENCH := tests/$(FULL_FRAME_TOP).sv
FULL_FRAME_SOURCES = $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) $(RTL_FILES) $(FULL_FRAME_BENCH)
FULL_FRAME_STAMP := $(FULL_FRAME_VECTORS)/written.txt
FULL_FRAME_INPUTS := model/gen_full_frames.py model/dre_model.py model/gen_cases.py rtl/tauranga_dre.sv
FULL_FRAME_HEIGHT := 2048

# The model runs in the generator's main process beside the processes that draw
# the frames, so three of those keep it within four CPUs.
FULL_FRAME_JOBS := 3

$(FULL_FRAME_VECTORS)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FULL_FRAME_INPUTS); echo "height $(FULL_FRAME_HEIGHT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FULL_FRAME_STAMP): $(FULL_FRAME_VECTORS)/inputs.sha256
	$(PYTHON) model/gen_full_frames.py --output $(FULL_FRAME_VECTORS) --height $(FULL_FRAME_HEIGHT) \
	  --jobs $(FULL_FRAME_JOBS) | tee $@.new
	mv $@.new $@

# runs of one simulator: $(1) names the target, $(2) is the command without
# +vectors, $(3) the folder of the logs
define full_frame_runs
	@mkdir -p $(3)
	@failed=""; \
	for run in $(FULL_FRAME_RUNS); do \
	  log=$(3)/$$run.log; start=$$(date +%s); status=0; \
	  $(2) +vectors=$(FULL_FRAME_VECTORS)/$$run > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true); \
	  echo "$(1): $$run: $${verdict:-no verdict}, exit status $$status, $$(( $$(date +%s) - start )) s, log $$log"; \
	  grep -E '^(latency|throughput|cycles|checks): ' $$log | sed 's/^/  /' || true; \
	  if [ "$$verdict" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
	    failed="$$failed $$run"; grep -m 4 '^ERROR' $$log | sed 's/^/  /' || true; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): every run passed"
endef

VERILATOR ?= verilator
FULL_FRAME_VERILATOR_DIR := $(FULL_FRAME_DIR)/verilator
FULL_FRAME_BINARY := $(FULL_FRAME_VERILATOR_DIR)/$(FULL_FRAME_TOP)

$(FULL_FRAME_BINARY): $(FULL_FRAME_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module $(FULL_FRAME_TOP) --Mdir $(@D) -o $(FULL_FRAME_TOP) \
	  $(FULL_FRAME_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

.PHONY: full-frames full-frames-verilator full-frames-bad
full-frames: $(FULL_FRAME_STAMP) $(LVT_GATE_MODEL)
	$(call full_frame_runs,full-frames,$(full_frame_sim),$(FULL_FRAME_DIR))

full-frames-verilator: $(FULL_FRAME_STAMP) $(FULL_FRAME_BINARY)
	$(call full_frame_runs,full-frames-verilator,$(FULL_FRAME_BINARY),$(FULL_FRAME_VERILATOR_DIR))

# One expected beat deep in the flat run is changed: tdata bit 0 of the last
# pixel beat of the second frame, the line before its first trailer beat
# (tuser[1] is bit 2 of the second digit). The run must fail with exactly that
# mismatch and no error of another kind.
FULL_FRAME_BAD_RUN := flat
FULL_FRAME_BAD_DIR := $(FULL_FRAME_DIR)/bad
FULL_FRAME_BAD_CHECKS := checks: 0 vector, 1 mismatches, 0 extra beats, 0 missing beats, 0 latency, 0 unknown, 0 run errors

full-frames-bad: $(FULL_FRAME_STAMP) $(LVT_GATE_MODEL)
	rm -rf $(FULL_FRAME_BAD_DIR)
	mkdir -p $(FULL_FRAME_BAD_DIR)
	cp $(FULL_FRAME_VECTORS)/$(FULL_FRAME_BAD_RUN)/*.hex $(FULL_FRAME_BAD_DIR)/
	@exp=$(FULL_FRAME_BAD_DIR)/exp.hex; log=$(FULL_FRAME_BAD_DIR)/run.log; \
	line=$$(awk 'NR > 1 { trailer = substr($$0, 2, 1) ~ /[4567cdef]/; \
	  if (trailer && !before && ++frames == 2) { print NR - 1; exit } before = trailer }' $$exp); \
	if [ -z "$$line" ]; then echo "full-frames-bad: FAIL: $$exp has no second trailer"; exit 1; fi; \
	beat=$$((line - 2)); \
	awk -v target=$$line 'NR == target { digits = "0123456789abcdef"; value = index(digits, substr($$0, 8, 1)) - 1; \
	  value += value % 2 ? -1 : 1; $$0 = substr($$0, 1, 7) substr(digits, value + 1, 1) } { print }' \
	  $(FULL_FRAME_VECTORS)/$(FULL_FRAME_BAD_RUN)/exp.hex > $$exp; \
	echo "full-frames-bad: exp.hex line $$line (output beat $$beat) changed from" \
	  "$$(sed -n "$${line}p" $(FULL_FRAME_VECTORS)/$(FULL_FRAME_BAD_RUN)/exp.hex) to $$(sed -n "$${line}p" $$exp)"; \
	start=$$(date +%s); status=0; \
	$(full_frame_sim) +vectors=$(FULL_FRAME_BAD_DIR) > $$log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true); \
	echo "full-frames-bad: $${verdict:-no verdict}, exit status $$status, $$(( $$(date +%s) - start )) s, log $$log"; \
	grep -E '^(ERROR|checks): ' $$log | sed 's/^/  /' || true; \
	if [ "$$verdict" != "BENCH FAIL" ]; then echo "full-frames-bad: FAIL: the run did not fail"; exit 1; fi; \
	if ! grep -q -x '$(FULL_FRAME_BAD_CHECKS)' $$log; then \
	  echo "full-frames-bad: FAIL: the run did not end with exactly one mismatch and no other error"; exit 1; fi; \
	if grep '^ERROR: ' $$log | grep -q -v "^ERROR: cycle [0-9]*: output beat $$beat: "; then \
	  echo "full-frames-bad: FAIL: an error names something other than output beat $$beat"; exit 1; fi; \
	echo "full-frames-bad: the run failed on output beat $$beat alone"

# CI keeps the whole-frame bench, its generator and its rejection test
# working on frames of 64 lines, the height of the bench's workload case.
ci-full-frame-bench:
	$(MAKE) --no-print-directory full-frames full-frames-bad FULL_FRAME_HEIGHT=64 \
	  FULL_FRAME_VECTORS=$(CI_DIR)/full_frames FULL_FRAME_DIR=$(CI_DIR)/full_frame_sim
