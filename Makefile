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

# The layout is built and closed at the 1.1 GHz grade's period, and the same
# layout is signed off at both grades.
export FUNC_PERIOD_PS := 909

# Two layouts of the one netlist: OUTLINE=full is release 2.0's, OUTLINE=compact
# the derivative's. Every figure that follows from the outline is in its
# settings file, and each layout builds in a folder of its own beside the
# shared synthesis.
OUTLINE ?= full
OUTLINES := full compact
OUTLINE_SETTINGS := flow/outlines/$(OUTLINE).toml
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE=$(OUTLINE) has no settings in flow/outlines)
endif
LAYOUT_DIR := $(if $(filter full,$(OUTLINE)),$(BUILD),$(BUILD)/$(OUTLINE))

STAMPS := $(LAYOUT_DIR)/stamps
FLOORPLAN_DIR := $(abspath $(LAYOUT_DIR))/floorplan
ORFS_WORK := $(abspath $(LAYOUT_DIR))/flow
RESULTS := $(ORFS_WORK)/results/asap7/tauranga_dre/base
REPORTS := $(ORFS_WORK)/reports/asap7/tauranga_dre/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin. Scan flops are open to sizing and Vt swaps once the scan
# swap has made them, while synthesis keeps them out by its own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# options of the router's own tree builder and of its timing repair
CTS_OPTIONS_TCL := tools/cts_options.tcl
REPAIR_OPTIONS_TCL := tools/repair_options.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ORFS_WORK) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	CTS_OPTIONS_TCL=$(abspath $(CTS_OPTIONS_TCL)) \
	REPAIR_OPTIONS_TCL=$(abspath $(REPAIR_OPTIONS_TCL))

LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)

# Each stage runs again only when the content of its inputs changes. The
# stamp of its inputs is rewritten only when their hashes differ, and it
# holds the stamp of the stage before, the settings and the router's version.
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) $(FUNC_SDC) flow/floorplan.py $(OUTLINE_SETTINGS) \
	flow/pin_plan.txt flow/pre_floorplan.tcl flow/dont_use.tcl flow/scan_swap.tcl \
	flow/macro_place.tcl flow/post_macro_place.tcl flow/place_pins.tcl flow/output_region.tcl flow/pdn.tcl flow/check_grid.tcl flow/check_supplies.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.inputs flow/sram_gates.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl \
	flow/post_detail_place.tcl flow/post_place_repair.tcl flow/place_report.tcl flow/check_constraints.tcl
CTS_INPUTS := $(STAMPS)/place.inputs flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/clock_report.tcl \
	flow/stage_report.tcl $(CTS_OPTIONS_TCL) $(REPAIR_OPTIONS_TCL)
GRT_INPUTS := $(STAMPS)/cts.inputs flow/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS := $(STAMPS)/grt.inputs
FINISH_INPUTS := $(STAMPS)/eco.inputs flow/layer_rc.tcl flow/post_final_report.tcl
VIEWS_INPUTS := $(STAMPS)/finish.inputs $(FUNC_SDC) constraints/shift.sdc /opt/signoff/sdc.tcl flow/views.tcl \
	flow/view_reference.tcl flow/resolve_sdc.tcl flow/merge_models.py

# A stage hashes only its own section of the settings, from its heading in
# flow/config.mk to the next stage's, so that a later stage's setting does
# not start the earlier stages again.
settings = sed -n '/^\# $(1)/,/^\# $(2)/p' flow/config.mk
settings_before = sed '/^\# $(1)/,$$d' flow/config.mk
settings_from = sed -n '/^\# $(1)/,$$p' flow/config.mk

define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); $(2) | sha256sum; echo "$(NUM_CORES) $(DONT_USE) $(FLOW_HOME) $(FUNC_PERIOD_PS)"; \
	  $(OPENROAD_EXE) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth floorplan place cts grt route finish views ci-flow check-floorplan check-floorplan-bad check-spares \
	check-spares-bad check-spares-final check-spares-taken-bad check-base-bad early clean-flow FORCE

all: place

synth: $(SYNTH_NETLIST)

# floorplan
$(STAMPS)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),$(call settings_before,clock tree))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEFS)) --settings $(OUTLINE_SETTINGS) \
	  --out $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# placement, and timing repair after it
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS),true)

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	mkdir -p $(LAYOUT_DIR)/place
	cp $(RESULTS)/3_place.def $(LAYOUT_DIR)/place/tauranga_dre.def
	cp $(REPORTS)/3_place_summary.txt $(LAYOUT_DIR)/place/summary.txt
	touch $@

place: $(STAMPS)/place.done

# clock tree, with the SRAM clocks hung on it and timing repaired after it
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(call settings,clock tree,global routing))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	mkdir -p $(LAYOUT_DIR)/cts
	cp $(REPORTS)/4_clock.txt $(REPORTS)/4_cts_summary.txt $(LAYOUT_DIR)/cts/
	touch $@

cts: $(STAMPS)/cts.done

# global routing, judged on its own before the detailed route
$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(GRT_INPUTS),$(call settings,global routing,detailed routing))

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	$(ORFS) do-5_1_grt
	mkdir -p $(LAYOUT_DIR)/grt
	cp $(REPORTS)/5_grt_summary.txt $(LAYOUT_DIR)/grt/
	touch $@

grt: $(STAMPS)/grt.done

# detailed routing and fill cells
$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(call settings,detailed routing,post-route ECO))

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(STAMPS)/route.done

# post-route ECO: setup, hold, slew, capacitance and fanout repaired on the
# extracted layout, and the touched nets routed again. It reads the routed
# and filled database and writes the one that finish reads.
ECO_OPTIONS_TCL := tools/eco_options.tcl
ECO_INPUTS := $(STAMPS)/route.inputs flow/eco.tcl flow/dont_use.tcl $(ECO_OPTIONS_TCL)

$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(ECO_INPUTS),$(call settings,post-route ECO,finish))

# The route stage writes 5_route.odb afresh whenever it runs, so the ECO
# follows every run of it, not only a change of its inputs.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs $(STAMPS)/route.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_OPTIONS_TCL=$(abspath $(ECO_OPTIONS_TCL)) \
	  RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	mkdir -p $(LAYOUT_DIR)/eco
	cp $(REPORTS)/5_4_eco_summary.txt $(LAYOUT_DIR)/eco/summary.txt
	touch $@

# finish starts from the ECO's database
$(STAMPS)/finish.inputs: $(STAMPS)/eco.done

.PHONY: eco
eco: $(STAMPS)/eco.done

# final database, DEF, netlist and SPEF, then the GDS with the SRAMs as
# black boxes
$(STAMPS)/finish.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(FINISH_INPUTS),$(call settings_from,finish))

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(LAYOUT_DIR)/finish
	cp $(REPORTS)/6_final_summary.txt $(REPORTS)/6_clock.txt $(LAYOUT_DIR)/finish/
	touch $@

finish: $(STAMPS)/finish.done

# hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, and the SDC of
# each grade and mode
# Each Liberty model is written in a session with only its own corner loaded,
# from the functional SDC without its driving cells, and once more from the
# shift SDC; the hand-off model keeps the larger setup and hold constraint of
# the two at every point, and takes the arcs that only the shift model has
# (scan_en). The rst_n arc is measured on the netlist's own bound in the func
# session and put in place of the written one. The model's arcs take an ideal
# ramp at every pin whatever the SDC says, and the top brings its own drivers. flow/views.tcl
# keeps the model from reading more hold than the netlist through the wires
# between the pins and their first cells. The mode SDCs count the port budgets
# from a register's clock arrival that the sign-off helper picks with the tree
# built. Sessions of one corner each find that register and its arrival, and
# the views get the mode SDCs with those arrivals turned into numbers.
VIEWS := $(LAYOUT_DIR)/views
VIEW_MODES := func shift
TCLSH ?= tclsh

# Speed grades, each a name and the functional period in ps. Only the period
# differs between them, so the clock arrivals that the port budgets count
# from serve both, and one pair of models serves both.
GRADES := 1000:1000 1100:909

$(STAMPS)/views.inputs: $(STAMPS)/finish.done FORCE
	$(call hash_inputs,$(VIEWS_INPUTS),true)

# views of the layout in results folder $(1), written to $(2); $(3) passes
# the flow variant
define write_views
	rm -rf $(2) $(1)/7_reference_*.txt $(1)/7_views_shift $(1)/7_views_bound_arc_*.txt
	mkdir -p $(2) $(1)/7_views_shift
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(1)/7_views_undriven.sdc
	grep -v '^set_driving_cell' constraints/shift.sdc > $(1)/7_views_undriven_shift.sdc
	for corner in slow fast; do \
	  $(ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner VIEW_SDC=$(1)/7_views_undriven.sdc \
	    VIEW_DIR=$(abspath $(2)) VIEW_BOUND_ARC=$(1)/7_views_bound_arc_$$corner.txt RUN_LOG_NAME_STEM=7_views_$$corner; \
	  $(ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner VIEW_SDC=$(1)/7_views_undriven_shift.sdc \
	    VIEW_DIR=$(1)/7_views_shift RUN_LOG_NAME_STEM=7_views_shift_$$corner; \
	  for mode in $(VIEW_MODES); do \
	    $(ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/flow/view_reference.tcl CORNERS=$$corner \
	      VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc VIEW_REFERENCE=$(1)/7_reference_$${mode}_$$corner.txt \
	      RUN_LOG_NAME_STEM=7_reference_$${mode}_$$corner; \
	  done; \
	done
	for grade in $(GRADES); do \
	  FUNC_PERIOD_PS=$${grade#*:} $(TCLSH) flow/resolve_sdc.tcl constraints/func.sdc $(1)/7_reference_func_slow.txt \
	    $(1)/7_reference_func_fast.txt $(2)/$(TOP)_func_$${grade%:*}.sdc; \
	done
	$(TCLSH) flow/resolve_sdc.tcl constraints/shift.sdc $(1)/7_reference_shift_slow.txt \
	  $(1)/7_reference_shift_fast.txt $(2)/$(TOP)_shift.sdc
	for corner in slow:ss fast:ff; do \
	  model=$${corner#*:}; \
	  mv $(2)/$(TOP)_$$model.lib $(1)/7_views_func_$$model.lib; \
	  $(PYTHON) flow/merge_models.py $(1)/7_views_func_$$model.lib $(1)/7_views_shift/$(TOP)_$$model.lib \
	    $(2)/$(TOP)_$$model.lib --bound-arc rst_n=$(1)/7_views_bound_arc_$${corner%:*}.txt; \
	done
	cp $(1)/6_final.gds $(2)/$(TOP).gds
	cp $(1)/6_final.v $(2)/$(TOP).v
	cp $(1)/6_final.spef $(2)/$(TOP).spef
endef

$(STAMPS)/views.done: $(STAMPS)/views.inputs
	$(call write_views,$(RESULTS),$(VIEWS),)
	touch $@

views: $(STAMPS)/views.done

# checks of the placed design
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --config flow/config.mk --settings $(OUTLINE_SETTINGS) --pin-plan flow/pin_plan.txt \
	$(addprefix --lef ,$(LEFS))

check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/place/tauranga_dre.def

# The check must reject a placed design with one macro turned by 90 degrees,
# and one with the macro of least room moved to 0.5 um short of the room the
# outline asks in front of a pin edge.
check-floorplan-bad: place
	$(CHECK_FLOORPLAN) --rotate-one-macro $(LAYOUT_DIR)/place/tauranga_dre.def > $(LAYOUT_DIR)/place/rotated_macro.def
	if $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/place/rotated_macro.def > $(LAYOUT_DIR)/place/rotated_macro.log; then \
		echo "check_floorplan.py passed a rotated macro"; exit 1; fi
	grep -q "orientation" $(LAYOUT_DIR)/place/rotated_macro.log
	$(CHECK_FLOORPLAN) --crowd-pin-edge $(LAYOUT_DIR)/place/tauranga_dre.def > $(LAYOUT_DIR)/place/crowded_macro.def
	if $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/place/crowded_macro.def > $(LAYOUT_DIR)/place/crowded_macro.log; then \
		echo "check_floorplan.py passed a crowded pin edge"; exit 1; fi
	grep -q "^FAIL pin edge of macro .* faces only" $(LAYOUT_DIR)/place/crowded_macro.log
	echo "check_floorplan.py rejects the rotated macro and the crowded pin edge"

# spare cells of the placed design, and of the final layout against it
CHECK_SPARES = $(PYTHON) flow/check_spares.py --config flow/config.mk --settings $(OUTLINE_SETTINGS) $(addprefix --lef ,$(LEFS))

check-spares: place
	$(CHECK_SPARES) --def $(LAYOUT_DIR)/place/tauranga_dre.def | tee $(LAYOUT_DIR)/place/spares.txt

# The check must reject a placed design with one spare gate missing.
check-spares-bad: place
	$(CHECK_SPARES) --drop-one-spare $(LAYOUT_DIR)/place/tauranga_dre.def > $(LAYOUT_DIR)/place/spare_missing.def
	if $(CHECK_SPARES) --def $(LAYOUT_DIR)/place/spare_missing.def > $(LAYOUT_DIR)/place/spare_missing.log; then \
		echo "check_spares.py passed a missing spare"; exit 1; fi
	grep -q "^FAIL island" $(LAYOUT_DIR)/place/spare_missing.log
	echo "check_spares.py rejects the missing spare"

# A metal fix on this layout names the spares it takes. A placed design with
# one NAND2 wired into a net passes with that spare listed as taken, and must
# fail once the list also names a spare still idle.
check-spares-taken-bad: place
	$(CHECK_SPARES) --take-one-spare $(LAYOUT_DIR)/place/tauranga_dre.def --taken-out $(LAYOUT_DIR)/place/spare_taken.tsv \
	  --idle-out $(LAYOUT_DIR)/place/spare_idle.tsv > $(LAYOUT_DIR)/place/spare_taken.def
	$(CHECK_SPARES) --def $(LAYOUT_DIR)/place/spare_taken.def --reference $(LAYOUT_DIR)/place/tauranga_dre.def \
	  --taken $(LAYOUT_DIR)/place/spare_taken.tsv > $(LAYOUT_DIR)/place/spare_taken.log
	if $(CHECK_SPARES) --def $(LAYOUT_DIR)/place/spare_taken.def --reference $(LAYOUT_DIR)/place/tauranga_dre.def \
	  --taken $(LAYOUT_DIR)/place/spare_idle.tsv > $(LAYOUT_DIR)/place/spare_idle.log; then \
		echo "check_spares.py passed an idle spare listed as taken"; exit 1; fi
	grep -q "^FAIL taken spare .* drives nothing" $(LAYOUT_DIR)/place/spare_idle.log
	echo "check_spares.py rejects the idle spare listed as taken"

# A metal fix keeps the base layers: the same cells in the same places, and no
# change in the GDS below M1. The check must reject a DEF with one cell moved
# by a site and another resized, and a GDS with one cell instance moved.
CHECK_BASE = $(PYTHON_EXE) flow/check_base_layers.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4
BASE_BAD := $(LAYOUT_DIR)/finish/base_bad

check-base-bad: finish
	mkdir -p $(BASE_BAD)
	$(CHECK_BASE) --write-bad-def $(RESULTS)/6_final.def $(BASE_BAD)/6_final.def \
	  --write-bad-gds $(RESULTS)/6_final.gds $(BASE_BAD)/6_final.gds
	$(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(RESULTS)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(RESULTS)/6_final.gds > $(BASE_BAD)/same.log
	if $(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(BASE_BAD)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(RESULTS)/6_final.gds > $(BASE_BAD)/def.log; then \
	  echo "check_base_layers.py passed a moved and a resized cell"; exit 1; fi
	grep -q "^FAIL DEF: 1 components moved" $(BASE_BAD)/def.log
	grep -q "^FAIL DEF: 1 components with another master" $(BASE_BAD)/def.log
	if $(CHECK_BASE) --base-def $(RESULTS)/6_final.def --def $(RESULTS)/6_final.def --base-gds $(RESULTS)/6_final.gds \
	  --gds $(BASE_BAD)/6_final.gds > $(BASE_BAD)/gds.log; then \
	  echo "check_base_layers.py passed a moved cell instance"; exit 1; fi
	grep -q "^FAIL GDS: .* XOR holds" $(BASE_BAD)/gds.log
	echo "check_base_layers.py passes the layout against itself and rejects the moved and resized cells"

check-spares-final: finish
	mkdir -p $(LAYOUT_DIR)/finish
	$(CHECK_SPARES) --def $(RESULTS)/6_final.def --reference $(LAYOUT_DIR)/place/tauranga_dre.def | tee $(LAYOUT_DIR)/finish/spares.txt

early: place
	signoff run signoff/tauranga_dre.toml --early $(LAYOUT_DIR)/place/tauranga_dre.def

ci-flow: place check-floorplan check-floorplan-bad check-spares check-spares-bad

clean-flow:
	rm -rf $(STAMPS) $(FLOORPLAN_DIR) $(ORFS_WORK) $(LAYOUT_DIR)/place $(LAYOUT_DIR)/cts $(LAYOUT_DIR)/grt $(LAYOUT_DIR)/eco $(LAYOUT_DIR)/finish \
	  $(LAYOUT_DIR)/paths $(VIEWS)

include ci.mk
