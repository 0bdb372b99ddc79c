# ============================================================================
# config.mk : lane partition layout settings
# ============================================================================

export DESIGN_NAME     = vdec_lane
export DESIGN_NICKNAME = vdec_lane
export PLATFORM        = asap7

LANE_FLOW = $(PROJECT_ROOT)/flow/lane
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT first, which gives the taps, fill, ties and clock buffers
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdec_lane.budgets.sdc
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 54% of the routed lane, derived from the synthesized area in the lane
# size run record: 2322 sites by 465 rows
export DIE_AREA      = 0 0 127.548 127.71
export CORE_AREA     = 1.08 1.08 126.468 126.63
export FOOTPRINT_TCL = $(LANE_FLOW)/floorplan.tcl
export TAPCELL_TCL   = $(LANE_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL       = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan flops after the floorplan
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Kept apart, so that a change there leaves the floorplan standing
include $(LANE_FLOW)/place.mk
