# ============================================================================
# backend.mk : cluster top settings after placement
# ============================================================================

# The stages after placement read this file in place of config.mk, so that
# their settings leave the floorplan and placement standing
include $(PROJECT_ROOT)/flow/cluster/config.mk

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF. The lane brings a timing
# view of each corner, written in a session of its own. The SRAMs have one
# typical view, so the same file serves both corners.
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_LIB_FAST)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew is bounded, or the tree builder spends it on data paths and the port
# registers drift apart from the mean arrival. The lanes' clock pins are
# balanced against the insertion delay in their timing view.
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_pre.tcl

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands and repair follows in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CLUSTER_FLOW)/cts_post.tcl
export CLUSTER_TREE_SDC       = $(PROJECT_ROOT)/constraints/vdec_cluster.budgets.sdc

# Margins in ps. The SRAM inputs need about 50 ps of hold at every corner.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair at the global route's parasitics stays on. Detailed routing starts
# only from a global route without overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# The flow's own repair there would time scan_en at the functional period:
# the hook repairs with scan_en held at 0 for setup, as after the tree
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(CLUSTER_FLOW)/grt_post.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals on M2 to M7, clocks from M4, as in the floorplan settings. M8 and
# M9 carry the supply mesh alone.
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
# M8 and M9 have no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_pre.tcl

# The lane's GDS is merged in. The register files stay empty cells.
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
