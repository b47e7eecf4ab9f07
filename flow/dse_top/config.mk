# -----------------------------------------------------------------
# config.mk  Layout flow settings of the top level
# -----------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
TOP_BUILD   ?= $(PROJECT_DIR)/build/dse_top
LANE_BUILD  ?= $(PROJECT_DIR)/build/dse_lane
LANE_VIEWS  ?= $(LANE_BUILD)/views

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
# 675 um leaves a 100 um west column beside four 134 um lanes, so that the
# dispatcher between the context macros has room for its wires. The north
# band takes the 2.7 um that the lanes of L22 gave up against those of
# release 1.1, because global routing overflowed there on the broadcast
# write and stream buses to the links (T44, T46). With the 303.21 um
# lanes, 124.1 um keeps the outline of release 1.1: 1.57:1 and 289,960
# um2, within the specification's 290,000.
export TOP_WIDTH           = 675.0
export TOP_NORTH_BAND      = 124.1
export TOP_LANE_CHANNEL    = 12.0
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dse_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/dse_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dse_top/macros.tcl

# Each lane's link registers and clamps stand in 80 rows (21.6 um) over
# it. In 40 rows the routed top missed setup by 11 ps (run T12), in 80 it
# met with 13 ps to spare (T14).
export TOP_LINK_ROWS       = 80

# Bumps every 50 um and 16 um wide; eight strap pairs on M8 and M9 under
# each bump pitch (bumps.tcl, pdn.tcl)
export PDN_TCL             = $(FLOW_DIR)/dse_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/dse_top/pdn_join.tcl
export TOP_BUMP_PITCH      = 50
export TOP_BUMP_PAD        = 16
export TOP_STRAP_PAIRS     = 8
export TOP_SOURCE_STEP     = 2

# Rows stop 1.08 um from each macro and lane, as in the lane; the channels
# between lanes lose their rows after the taps (channels.tcl).
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_TAPCELL_TCL    = $(FLOW_DIR)/dse_top/channels.tcl

# -----------------------------------------------------------------
# Placement
# -----------------------------------------------------------------
# At a density of 0.55 the dispatcher's side flags packed the north end of
# the west column, where global routing overflowed by 545 tracks (T48);
# 0.50 spreads them. The top's own chains start at scan_in[16]; 0 to 15
# run through the lanes.
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/dse_top/release_regions.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/dse_top/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = clk 4 pclk 1 tck 1
export SCAN_PORT_FIRST               = 16

# -----------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/dse_top/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/dse_top/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------
# Routing
# -----------------------------------------------------------------
# Signals on M2 to M7 (M1 for cell pins), supplies up to M9. Every repair
# that can rebuild logic or swap pins runs with the isolation clamps held
# (clamps.tcl), so that they keep the names of the power intent.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/dse_top/grt_hold.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dse_top/grt_release.tcl

# The routed repair aims at 35 ps of setup. Sign-off reads long wires
# driven by small buffers up to 27 ps slower than the repair's extraction,
# which counts couplings as ground: on T59 the flow gave the memory BIST's
# compare path from the park macro 34.5 ps and sign-off 7.1 ps, with 7%
# more capacitance on its 135 um wire.
export ROUTE_SETUP_MARGIN    = 35

# -----------------------------------------------------------------
# Finish
# -----------------------------------------------------------------
# The final report's drop analysis needs M8 and M9 resistances. The lanes'
# GDS is merged; the kit's SRAM macros have no layout.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/dse_top/final_rc.tcl
export PWR_NETS_VOLTAGES     = VDD 0.7 VDD_LANE 0.7
export GND_NETS_VOLTAGES     = VSS 0.0
export ADDITIONAL_GDS        = $(LANE_BUILD)/final.gds
export GDS_ALLOW_EMPTY       = fakeram.*
