# ============================================================================
# config.mk : ORFS settings for the ste block
# ============================================================================

STE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export STE_FLOW := $(STE_ROOT)/flow

export DESIGN_NAME     = ste
export DESIGN_NICKNAME = ste
export PLATFORM        = asap7
export WORK_HOME      ?= $(STE_ROOT)/build/flow

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The wrappers instantiate RVT kit cells (clock mux, clock gate), so RVT is
# loaded but never chosen by synthesis or repair.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
MACRO_NAMES = fakeram7_256x32 fakeram_256x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The fakerams ship one typical view, so it stands in at both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so the list is pinned
# with override. DFFHQx4 has no scan twin, which leaves DFFHQN (and SDFH).
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
STE_RTL                      ?= $(STE_ROOT)/rtl
export VERILOG_FILES          = $(sort $(wildcard $(STE_RTL)/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(STE_FLOW)/ste_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1205
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# SLVT is kept out of mapping, so it only enters where repair swaps it in
# on a failing path (at most 25% of cells).
do-yosys do-yosys-canonicalize: override DONT_USE_CELLS += *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# flow/floorplan.py writes the outline, macro slots and pins after synthesis.
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/ste_floorplan.mk

export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/ste_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/ste_macros.tcl
export POST_FLOORPLAN_TCL  = $(STE_FLOW)/scan_replace.tcl
export PDN_TCL             = $(STE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(STE_FLOW)/check_grid.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62

# Sign-off read hold 8.6 ps below the flow's repair target in run R05
# (derate and extracted RC), so the flow repairs hold to 20 ps. In run R06
# sign-off read 5.7 ps of negative setup on capture paths into the wrapper
# observe registers that the flow saw as met, so setup is repaired to 20 ps.
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 20

# Sign-off read 0.368 ns of slew against the 0.32 ns limit on an 80-load
# placement buffer net in run R06, so slew and load are repaired with 20%
# to spare for the extracted wire.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL = $(STE_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(STE_FLOW)/report_placed.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair runs in POST_CTS_TCL, once the SDC has been read against the
# built tree. The flow clears SDC_FILE by then, so it is passed on by name.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(STE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(STE_FLOW)/cts_post.tcl
export STE_FLOW_SDC           = $(STE_FLOW)/ste_flow.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(STE_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# flow/eco.tcl times the routed layout with sign-off's parasitics, and read
# R05's sign-off hold (+1.4 ps) exactly, so its hold margin is small.
export STE_ECO_HOLD_MARGIN  = 5
export STE_ECO_SETUP_MARGIN = 5
