# Flow settings for tauranga_dre on asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export DESIGN_NAME = tauranga_dre
export DESIGN_NICKNAME = tauranga_dre
export PLATFORM = asap7
export NUM_CORES = 8

# design inputs, given by the root Makefile
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/tauranga_dre.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export DESIGN_SDC = $(SDC_FILE)

# libraries: LVT named first gives taps, ties, fill and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# corners: the SRAMs have one view only, so it serves both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/floorplan
export FLOORPLAN_DIR
include $(FLOORPLAN_DIR)/floorplan.mk
export PIN_PLAN = $(FLOW_DIR)/pin_plan.txt
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# The output stage (FIFO and output register) is fenced over the m_out pins
# for global placement, at the outline's density.
export OUTPUT_STAGE = u_equalizer.u_out_tx.*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement (the target density is the outline's)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/post_place_repair.tcl
export TNS_END_PERCENT = 100

# Spare islands, one a lattice point (the pitch is the outline's): the mix
# serves inversion, gating, a mux or an AND-OR in a path, a new driver and a
# retimed or added flop.
export SPARE_CELLS = $(foreach cell,INVx2 INVx2 NAND2x1 NOR2x1 AO22x1 AOI21x1 OAI21x1 BUFx4 SDFHx1,$(cell)_ASAP7_75t_L)
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L

# clock tree
# Port budgets follow the tree, so timing is repaired only after the SDC is
# read again with the tree built. The tree is LVT, as the flops are.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = $(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Setup is repaired 75 ps past the SDC's uncertainty after the tree and at
# global route (post_cts.tcl and pre_global_route.tcl set the flow's margin
# from this), so that a metal fix on one of the worst paths has room for one
# spare gate and its detour at SS: an AO22x1 at an island 14 um away costs
# up to 74 ps (specification, Setup margin). The floorplan's repair on
# wire-load estimates keeps no margin: there a margin left the cells it
# would have moved to RVT on LVT, and hold repair then took 2,531 buffers
# against 1,776.
export REPAIR_SETUP_MARGIN = 75

# Hold is repaired 12 ps past the SDC's uncertainty at the fast corner, at
# the tree and again at global route, and the ECO stage repairs what falls
# below its own margin after routing. The block aims at 10 ps in sign-off,
# since its hold reads 4 to 6 ps worse once timed inside its top. Release
# 1.0 repaired to 18 ps because routing took up to 12 ps from the input
# ports. With the input registers on taps of their own the ports' hold reads
# 4 to 6 ps lower at global route than on the routed layout, and at 18 ps
# the input ports ended with 20 to 45 ps of slack.
export HOLD_SLACK_MARGIN = 12

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# post-route ECO
# Margins past the SDC's uncertainty, at either corner on the extracted
# wires. Sign-off read hold 1 to 2 ps below the ECO's own timing, and the
# ECO's buffers are routed after it, so 14 ps leaves sign-off above 10 ps.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 14
export ECO_ROUNDS = 3

# The ECO's route keeps to four threads whatever NUM_CORES is, so that it
# stays within its share of a shared machine. One thread gave the same wires.
export ECO_ROUTE_THREADS = 4

# finish
# M8 and M9 carry no resistance in the platform. The SRAMs are the kit's
# abstract macros and have no layout.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl
export GDS_ALLOW_EMPTY = fake.*

