# -----------------------------------------------------------------
# config.mk  Layout flow settings of the top level
# -----------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
TOP_BUILD   ?= $(PROJECT_DIR)/build/dse_top
LANE_VIEWS  ?= $(PROJECT_DIR)/build/dse_lane/views

export PLATFORM        = asap7
export DESIGN_NAME     = dse_top
export DESIGN_NICKNAME = dse_top

# -----------------------------------------------------------------
# Libraries, macros and the lane partition
# -----------------------------------------------------------------
# RVT first: it gives the registers, clock buffers, taps and fill.
export ASAP7_USE_VT = RVT LVT SLVT

TOP_MACROS = fakeram7_2048x39 fakeram7_256x256

export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(LANE_VIEWS)/dse_lane.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/dse_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/dse_lane_fast.lib

# -----------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/dse_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dse_top.sdc
export FLOW_SDC            = $(SDC_FILE)

# -----------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------
# The lanes stand in a row along the south edge with channels of at most
# 12 um; the die is as tall as a lane and the north band (floorplan.tcl).
export TOP_WIDTH           = 615.0
export TOP_NORTH_BAND      = 100.0
export TOP_LANE_CHANNEL    = 12.0
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dse_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/dse_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dse_top/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/dse_top/pdn.tcl

# Rows stop 1.08 um from each macro and lane, as in the lane
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# -----------------------------------------------------------------
# Placement
# -----------------------------------------------------------------
# The top's own chains start at scan_in[16]; 0 to 15 run through the lanes.
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = clk 4 pclk 1 tck 1
export SCAN_PORT_FIRST               = 16

# -----------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------
# Routing
# -----------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
