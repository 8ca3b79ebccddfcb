# tauranga_dre: synthesis, floorplan, placement and later stages

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

TOOLS_MK ?= tools/flow.mk
include $(TOOLS_MK)

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES := 8

SYNTH_NETLIST ?= $(BUILD)/synth/tauranga_dre.v
SYNTH_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc
export FUNC_SDC := $(abspath constraints/func.sdc)

STAMPS := $(BUILD)/stamps
FLOORPLAN_DIR := $(abspath $(BUILD))/floorplan
ORFS_WORK := $(abspath $(BUILD))/flow
RESULTS := $(ORFS_WORK)/results/asap7/tauranga_dre/base
REPORTS := $(ORFS_WORK)/reports/asap7/tauranga_dre/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ORFS_WORK) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)

# Each stage runs again only when the content of its inputs changes. The
# stamp of its inputs is rewritten only when their hashes differ, and it
# holds the stamp of the stage before, the settings and the router's version.
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) $(FUNC_SDC) flow/config.mk flow/floorplan.py \
	flow/pin_plan.txt flow/pre_floorplan.tcl flow/dont_use.tcl flow/scan_swap.tcl \
	flow/macro_place.tcl flow/place_pins.tcl flow/pdn.tcl flow/check_grid.tcl flow/check_supplies.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.inputs flow/scan_stitch.tcl flow/place_report.tcl flow/check_constraints.tcl
CTS_INPUTS := $(STAMPS)/place.inputs flow/post_cts.tcl
ROUTE_INPUTS := $(STAMPS)/cts.inputs
FINISH_INPUTS := $(STAMPS)/route.inputs flow/layer_rc.tcl

define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(NUM_CORES) $(DONT_USE) $(FLOW_HOME)"; $(OPENROAD_EXE) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth floorplan place cts route finish ci-flow check-floorplan check-floorplan-bad early clean-flow FORCE

all: place

synth: $(SYNTH_NETLIST)

# floorplan
$(STAMPS)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEFS)) --out $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# placement, and timing repair after it
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/place
	cp $(RESULTS)/3_place.def $(BUILD)/place/tauranga_dre.def
	cp $(REPORTS)/3_place_summary.txt $(BUILD)/place/summary.txt
	touch $@

place: $(STAMPS)/place.done

# clock tree, routing and the final views
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	touch $@

cts: $(STAMPS)/cts.done

$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-route
	touch $@

route: $(STAMPS)/route.done

$(STAMPS)/finish.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(FINISH_INPUTS))

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(ORFS) do-finish
	touch $@

finish: $(STAMPS)/finish.done

# checks of the placed design
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --config flow/config.mk --pin-plan flow/pin_plan.txt \
	$(addprefix --lef ,$(LEFS))

check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(BUILD)/place/tauranga_dre.def

# The check must reject a placed design with one macro turned by 90 degrees.
check-floorplan-bad: place
	$(CHECK_FLOORPLAN) --rotate-one-macro $(BUILD)/place/tauranga_dre.def > $(BUILD)/place/rotated_macro.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/place/rotated_macro.def > $(BUILD)/place/rotated_macro.log; then \
		echo "check_floorplan.py passed a rotated macro"; exit 1; fi
	grep -q "orientation" $(BUILD)/place/rotated_macro.log
	echo "check_floorplan.py rejects the rotated macro"

early: place
	signoff run signoff/tauranga_dre.toml --early $(BUILD)/place/tauranga_dre.def

ci-flow: place check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(STAMPS) $(FLOORPLAN_DIR) $(ORFS_WORK) $(BUILD)/place

include ci.mk
