# Tool command lines of the flow, included by the root Makefile

# The including Makefile keeps its own default target.
flow_mk_default_goal := $(.DEFAULT_GOAL)

TOP := tauranga_dre
NUM_SEGMENTS ?= 31
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The ORFS make flow runs every OpenROAD step in the router.
export OPENROAD_EXE := $(LAYPNR)

# libraries
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SS_CELL_LIBS = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LIBS)/$(macro).lib)
KIT_GATE_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# content stamps
# A stage depends on a stamp that is rewritten only when the hashes of its inputs change, so make reruns it on
# a change of content and not on a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_THREADS := 4
SYNTH_EFFORT := high
SYNTH_DIR ?= build/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_REFERENCE := $(SYNTH_DIR)/reference.v
SYNTH_AREA_REPORT := $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,sha256sum $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl; \
	  echo NUM_SEGMENTS=$(NUM_SEGMENTS) SYNTH_EFFORT=$(SYNTH_EFFORT) FUNC_PERIOD_PS=$(FUNC_PERIOD_PS); $(GATESYN) --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) NUM_SEGMENTS=$(NUM_SEGMENTS) \
	  RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# The reference for the equivalence check leaves scan_out out, since the scan chains drive it in the layout.
$(SYNTH_REFERENCE): $(SYNTH_DIR)/inputs.sha256
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(call SS_CELL_LIBS,LVT RVT) $(SRAM_LIBS)) \
	  -G NUM_SEGMENTS=$(NUM_SEGMENTS) --remove-port scan_out --findings $(SYNTH_DIR)/reference.findings \
	  -o $@ $(RTL_FILES) > $(SYNTH_DIR)/reference.log 2>&1 || { cat $(SYNTH_DIR)/reference.log; exit 1; }

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_REFERENCE)

# equivalence
# The flow may swap cells to SLVT after placement, so the check reads all three Vt.
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 3600
EQUIV_DIR := build/equiv
PLACED_DB ?= build/flow/results/asap7/$(TOP)/base/3_place.odb
PLACED_NETLIST := $(EQUIV_DIR)/placed.v
EQUIV = $(PYTHON) tools/equiv.py --eqcheck $(EQCHECK) --top $(TOP) --reference $(SYNTH_REFERENCE) \
  --stages $(SYNTH_DIR)/stages --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
  --liberty $(call SS_CELL_LIBS,LVT RVT SLVT) $(SRAM_LIBS)

.PHONY: equiv-synth equiv
equiv-synth: $(SYNTH_NETLIST) $(SYNTH_REFERENCE)
	$(EQUIV) --netlist $(SYNTH_NETLIST) --work $(EQUIV_DIR)/synth

equiv: $(SYNTH_NETLIST) $(SYNTH_REFERENCE)
	@mkdir -p $(EQUIV_DIR)
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(PLACED_NETLIST) $(LAYPNR) -exit tools/export_netlist.tcl \
	  > $(EQUIV_DIR)/export.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV) --netlist $(PLACED_NETLIST) --work $(EQUIV_DIR)/placed

# simulator
# The RTL instantiates the kit's clock gates, whose models come from the kit as a library file. A netlist takes
# the cell models that synthesis writes from the Liberty files, without delays, which leave out clock gates.
# The kit's library holds RVT cells alone, so the LVT gate of the SRAM clocks is simulated as its RVT twin
# under the LVT name.
SIM_THREADS := 4
SIM_SEED ?= 1
SIM_DIR := build/sim
SRAM_MODELS := $(sort $(wildcard tb/macros/*.sv))
CELL_MODELS := $(SIM_DIR)/cells.v
FOURSTATE_TOP ?= tb_fourstate
FOURSTATE_BENCH ?= tb/$(FOURSTATE_TOP).sv
FOURSTATE_NETLIST ?= $(SYNTH_NETLIST)
SIM = $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED)

$(CELL_MODELS):
	@mkdir -p $(@D)
	$(GATESYN) models $(addprefix --lib ,$(call SS_CELL_LIBS,LVT RVT SLVT)) -o $@ > $(SIM_DIR)/models.log 2>&1

LVT_GATE_MODEL := $(SIM_DIR)/lvt_gate.v
$(LVT_GATE_MODEL): $(KIT_GATE_MODELS)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; echo '`celldefine'; \
	  sed -n '/^module ICGx8DC_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx8DC_ASAP7_75t_R/ICGx8DC_ASAP7_75t_L/'; \
	  echo '`endcelldefine'; } > $@
	grep -q '^module ICGx8DC_ASAP7_75t_L ' $@

.PHONY: fourstate fourstate-netlist
fourstate: $(LVT_GATE_MODEL)
	$(SIM) --top $(FOURSTATE_TOP) -v $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
	  $(RTL_FILES) $(FOURSTATE_BENCH)

fourstate-netlist: $(CELL_MODELS) $(LVT_GATE_MODEL) $(FOURSTATE_NETLIST)
	$(SIM) --top $(FOURSTATE_TOP) -nospecify -v $(KIT_GATE_MODELS) $(CELL_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
	  $(FOURSTATE_NETLIST) $(FOURSTATE_BENCH)

# SRAM clock pins on the workload
# Counters bound into every SRAM wrapper count, at each macro clock pin, the
# accesses (ce, or the read or write enable of a bin file), the edges that
# reach the pin and, once the wrapper gates the pin, the cycles its gate is
# open. SRAM_ACCESS_RUN gives the case and the period.
SRAM_ACCESS_DIR ?= $(SIM_DIR)/sram_access
SRAM_ACCESS_RUN ?= +case=workload +period_ns=1
SRAM_ACCESS_THREADS := 1
SRAM_ACCESS_MACROS := fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64
BENCH_TOP := tauranga_dre_tb
BENCH_FILES := tb/tauranga_dre_tb.sv

.PHONY: sram-access
sram-access: $(LVT_GATE_MODEL)
	@mkdir -p $(SRAM_ACCESS_DIR)
	$(PYTHON) flow/sram_access.py monitor $(addprefix --macro ,$(SRAM_ACCESS_MACROS)) \
	  --out $(SRAM_ACCESS_DIR)/counters.sv --pins $(SRAM_ACCESS_DIR)/counters.tsv $(RTL_FILES)
	$(POPPY) sim --threads $(SRAM_ACCESS_THREADS) --build-threads 1 --seed $(SIM_SEED) --top $(BENCH_TOP) \
	  -v $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(SRAM_ACCESS_DIR)/counters.sv \
	  $(SRAM_ACCESS_RUN) > $(SRAM_ACCESS_DIR)/run.log 2>&1 || { tail -n 20 $(SRAM_ACCESS_DIR)/run.log; exit 1; }
	$(PYTHON) flow/sram_access.py table --pins $(SRAM_ACCESS_DIR)/counters.tsv --log $(SRAM_ACCESS_DIR)/run.log \
	  --scope $(BENCH_TOP).dut $(if $(SRAM_OPEN_BOUND),--open-bound $(SRAM_OPEN_BOUND)) | tee $(SRAM_ACCESS_DIR)/table.txt

# SRAM clock gates held closed
# Each run holds one gate's enable low from the start of the errors case, one
# gate of each wrapper, and must end at its first error on that wrapper's
# assertion: an ERROR line with the message of a closed gate, then the
# assertion's scope. A run that passes, or ends on anything else, fails the
# target. CLOSED_GATES=none runs the bench with nothing held, which passes and
# so fails the target.
CLOSED_GATE_TOP := gate_closed_tb
CLOSED_GATE_DIR := $(SIM_DIR)/gate_closed
CLOSED_GATES ?= row:u_boxfilter.u_row_ram.access_with_gate_open level1:u_pyramid.u_level1_ram.access_with_gate_open \
  histogram:u_hist_fold.u_histogram.access_with_gate_open bin_read:u_hist_bin_even.u_sram.read_with_gate_open \
  bin_write:u_hist_bin_odd.u_sram.write_with_gate_open

.PHONY: gate-closed
gate-closed: $(LVT_GATE_MODEL)
	@mkdir -p $(CLOSED_GATE_DIR)
	@for entry in $(CLOSED_GATES); do \
	  gate=$${entry%%:*}; scope=$(CLOSED_GATE_TOP).bench.dut.$${entry#*:}; log=$(CLOSED_GATE_DIR)/$$gate.log; \
	  echo "gate-closed: $$gate held closed, expecting $$scope"; \
	  if $(SIM) --stop-after-errors 1 --top $(CLOSED_GATE_TOP) -v $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
	    $(RTL_FILES) tb/tauranga_dre_tb.sv tests/$(CLOSED_GATE_TOP).sv +case=errors +closed_gate=$$gate > $$log 2>&1; then \
	    echo "gate-closed: FAIL: the run with $$gate held closed ended with exit status 0:"; tail -n 2 $$log; exit 1; \
	  fi; \
	  if ! awk -v want="Scope: $$scope" ' \
	    seen { print; found = closed && substr($$0, length($$0) - length(want) + 1) == want; exit } \
	    /^(ERROR|FATAL): |^BENCH (PASS|FAIL)/ { seen = 1; closed = $$0 ~ /with its clock gate closed$$/; print } \
	    END { exit !found }' $$log; then \
	    echo "gate-closed: FAIL: the run with $$gate held closed did not stop at its assertion (log $$log)"; exit 1; \
	  fi; \
	done
	@echo "gate-closed: every closed gate stopped its run at its own assertion"

# SRAM clock faults
# Each run takes a copy of the RTL with one fault at an SRAM clock
# (tests/clock_faults.py) and must end at its first error on the assertion
# that the fault names: an ERROR line, then the assertion's scope. A run that
# passes, or ends on anything else, fails the target. CLOCK_FAULTS=none runs
# an unchanged copy, which passes and so fails the target.
CLOCK_FAULT_DIR := $(SIM_DIR)/clock_faults
CLOCK_FAULTS ?= odd_read_open odd_write_open odd_write_inverted odd_write_stopped level1_open histogram_open \
  row_open row_no_opening
CLOCK_FAULT_CASE ?= errors

.PHONY: clock-faults
clock-faults: $(LVT_GATE_MODEL)
	@mkdir -p $(CLOCK_FAULT_DIR)
	@for fault in $(CLOCK_FAULTS); do \
	  rtl=$(CLOCK_FAULT_DIR)/$$fault/rtl; log=$(CLOCK_FAULT_DIR)/$$fault.log; \
	  $(PYTHON) tests/clock_faults.py $$fault --out $$rtl || exit 1; \
	  scope=$(BENCH_TOP).dut.$$($(PYTHON) tests/clock_faults.py $$fault --out $$rtl --expect); \
	  echo "clock-faults: $$fault, expecting $$scope"; \
	  if $(SIM) --stop-after-errors 1 --top $(BENCH_TOP) -v $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
	    $$rtl/*.sv $(BENCH_FILES) +case=$(CLOCK_FAULT_CASE) > $$log 2>&1; then \
	    echo "clock-faults: FAIL: the run with $$fault ended with exit status 0:"; tail -n 2 $$log; exit 1; \
	  fi; \
	  if ! awk -v want="Scope: $$scope" ' \
	    seen { print; found = substr($$0, length($$0) - length(want) + 1) == want; exit } \
	    /^(ERROR|FATAL): |^BENCH (PASS|FAIL)/ { seen = 1; print } \
	    END { exit !found }' $$log; then \
	    echo "clock-faults: FAIL: the run with $$fault did not stop at its assertion (log $$log)"; exit 1; \
	  fi; \
	done
	@echo "clock-faults: every fault stopped its run at its own assertion"

# Faults seen at the ports
# Each run takes a copy of the RTL with one one-line fault (tests/port_faults.py)
# and runs the bench case that the fault names. The run must end with BENCH
# FAIL on its checks line, with one or more output beats mismatched. A run
# that passes, ends without its checks line or fails only on other checks
# fails the target. PORT_FAULTS=none runs an unchanged copy, which passes and
# so fails the target.
PORT_FAULT_DIR := $(SIM_DIR)/port_faults
PORT_FAULTS ?= fold_copy_inverted

.PHONY: port-faults
port-faults: $(LVT_GATE_MODEL)
	@mkdir -p $(PORT_FAULT_DIR)
	@for fault in $(PORT_FAULTS); do \
	  rtl=$(PORT_FAULT_DIR)/$$fault/rtl; log=$(PORT_FAULT_DIR)/$$fault.log; \
	  $(PYTHON) tests/port_faults.py $$fault --out $$rtl || exit 1; \
	  run=$$($(PYTHON) tests/port_faults.py $$fault --run) || exit 1; \
	  echo "port-faults: $$fault, bench run $$run"; \
	  $(SIM) --top $(BENCH_TOP) -v $(KIT_GATE_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
	    $$rtl/*.sv $(BENCH_FILES) $$run > $$log 2>&1; \
	  if ! awk ' \
	    /^checks: / { checks = $$0; mismatches = $$2 } \
	    /^BENCH (PASS|FAIL)$$/ { verdict = $$2 } \
	    END { print "  " checks; print "  BENCH " verdict; exit !(verdict == "FAIL" && mismatches + 0 > 0) }' $$log; then \
	    echo "port-faults: FAIL: the run with $$fault showed no mismatched output beat (log $$log)"; exit 1; \
	  fi; \
	done
	@echo "port-faults: every fault changed output beats at the ports"

# whole frames in the simulator
# The simulator runs a thread of its own beside its workers.
FULL_FRAME_THREADS := 3
full_frame_sim = $(POPPY) sim --threads $(FULL_FRAME_THREADS) --build-threads 1 --seed $(SIM_SEED) --top $(FULL_FRAME_TOP) \
  -v $(FULL_FRAME_SOURCES)

# scan shift simulation
# The simulator runs a thread of its own beside its workers, so three workers
# keep a run within four CPUs.
SCAN_SHIFT_THREADS := 3
SCAN_SHIFT_TOP := scan_shift_tb
SCAN_SHIFT_BENCH := tb/$(SCAN_SHIFT_TOP).sv
scan_shift_sim = $(POPPY) sim --threads $(SCAN_SHIFT_THREADS) --build-threads 1 --seed $(SIM_SEED) \
  --timescale 1ns/1ps --top $(SCAN_SHIFT_TOP) -nospecify -v $(KIT_GATE_MODELS) $(CELL_MODELS) $(LVT_GATE_MODEL) $(SRAM_MODELS) \
  $(1) $(SCAN_SHIFT_BENCH) +chains=$(2)

# scan capture simulation, with the chain list and the capture test's flop list
SCAN_CAPTURE_TOP := scan_capture_tb
SCAN_CAPTURE_BENCH := tests/$(SCAN_CAPTURE_TOP).sv
scan_capture_sim = $(POPPY) sim --threads $(SCAN_SHIFT_THREADS) --build-threads 1 --seed $(SIM_SEED) \
  --timescale 1ns/1ps --top $(SCAN_CAPTURE_TOP) -nospecify -v $(KIT_GATE_MODELS) $(CELL_MODELS) $(LVT_GATE_MODEL) \
  $(SRAM_MODELS) $(1) $(SCAN_CAPTURE_BENCH) +chains=$(2) +capture=$(3)

# The equivalence run exports the placed netlist as well. This rule serves the
# netlist simulations when that run has not been made.
$(PLACED_NETLIST): $(PLACED_DB)
	@mkdir -p $(@D)
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$@ $(LAYPNR) -exit tools/export_netlist.tcl \
	  > $(@D)/export.log 2>&1 || { tail -n 20 $(@D)/export.log; exit 1; }

# versions
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version | head -n 1
	@$(LAYPNR) -version | head -n 1
	@$(POPPY) --version | head -n 1
	@$(EQCHECK) --version | head -n 1

.DEFAULT_GOAL := $(flow_mk_default_goal)
