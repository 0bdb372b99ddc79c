# ============================================================================
# config.mk : cluster top layout settings
# ============================================================================

export DESIGN_NAME     = vdec_cluster
export DESIGN_NICKNAME = vdec_cluster
export PLATFORM        = asap7

export CLUSTER_FLOW = $(PROJECT_ROOT)/flow/cluster
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT first, which gives the taps, fill, ties and clock buffers. The lane
# comes as a hard macro: its abstract and timing view once it is hardened,
# else the abstract of its floorplan, which has no timing.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(LANE_LIB)
export GDS_ALLOW_EMPTY = fake.* vdec_lane

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdec_cluster.budgets.sdc
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die and core are worked out from the lane's LEF before the floorplan
# is made, so they are not set here.
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/outline.tcl
export FOOTPRINT_TCL     = $(CLUSTER_FLOW)/floorplan.tcl
# The stall counter is held beside m_axis_tready (stall_region.tcl)
export CLUSTER_STALL_REGION ?= 1
# The pins stay where releases 1.1 and 1.2 had them
export CLUSTER_PINS_DEF  = $(PROJECT_ROOT)/signoff/frozen/vdec_cluster_1_2.def
export TAPCELL_TCL       = $(CLUSTER_FLOW)/tapcell.tcl
export PDN_TCL           = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(CLUSTER_FLOW)/write_pads.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan flops after the floorplan
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Setup is placed and repaired in the functional mode
export PRE_GLOBAL_PLACE_TCL               = $(CLUSTER_FLOW)/functional_timing.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL   = $(CLUSTER_FLOW)/functional_timing.tcl

# The south band's partial blockages hold global placement alone
export PRE_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/place_dp_pre.tcl

# Chains by location after the first global placement, then the lanes'
# chains onto their ports, each behind a band of top flops. Each chain takes
# the flops of one clock gate in one run, to keep shift hold off the long
# branches between gates. The spare cell groups follow.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/scan_chains.tcl
export SCAN_ORDER = gate
export LANE_SCAN_REPORT = $(PROJECT_ROOT)/build/lane/reports/asap7/vdec_lane/base/scan_chains.rpt
export SPARE_PITCH_UM = 36
export SPARE_REACH_UM = 28
export SCAN_CHAINS = {scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} \
                     {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] clk} \
                     {scan_in[20] scan_out[20] ring_clk}
