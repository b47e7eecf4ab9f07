# -----------------------------------------------------------------
# config.mk  Layout flow settings of the lane partition
# -----------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
LANE_BUILD  ?= $(PROJECT_DIR)/build/dse_lane

export PLATFORM        = asap7
export DESIGN_NAME     = dse_lane
export DESIGN_NICKNAME = dse_lane

# -----------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------
# RVT first: it gives the registers, clock buffers, taps and fill.
export ASAP7_USE_VT = RVT LVT SLVT

LANE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------
# The netlist comes from the project's synthesis step.
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/dse_lane.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dse_lane.sdc
export FLOW_SDC            = $(SDC_FILE)

# -----------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------
# The die is 134 um wide, so that the top, with a row of four lanes, its
# west column and north band, comes out about 1.6:1; it is as tall as the
# synthesized area at the target utilization asks (floorplan.tcl). The
# routed lane must read 53.5 to 54.0%, and its die stay within 41,000
# um2, which allows 1,126 rows at most. The aim is the middle of that
# range, and gives those 1,126 rows.
export LANE_WIDTH          = 134.0
export LANE_UTILIZATION    = 0.5375
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dse_lane/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/dse_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dse_lane/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/dse_lane/pdn.tcl

# Rows stop 1.08 um (four rows) from each macro, which leaves the macro
# pins room for their vias and keeps taps off the macro edges.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# -----------------------------------------------------------------
# Placement
# -----------------------------------------------------------------
# On the outline of L20, ten rows shorter than L17's, a density of 0.55
# packed cells up to the window faces and global routing overflowed 108
# tracks there; 0.52 left 35.
export PLACE_DENSITY                 = 0.52
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = clk 4

# -----------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------
# Routing
# -----------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# The routed repair keeps 14 ps of hold: flat timing reads hold inside a
# lane 4 to 6 ps worse than the lane alone, and sign-off's extraction
# up to 4 ps worse than the flow's
export ROUTE_HOLD_MARGIN     = 14

# -----------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------
# The platform's drop analysis names VDD, which the lane does not have;
# static drop is judged at sign-off with the workload's power.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
