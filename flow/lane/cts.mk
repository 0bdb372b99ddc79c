# ============================================================================
# cts.mk : lane clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF. The SRAMs have one typical
# view, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew is bounded, or the tree builder spends it on data paths and the port
# registers drift apart from the mean arrival. The buffers are SLVT, as at
# the top, so that the lane's insertion is short and scales with the top's
# from SS to FF.
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                     -buf_list {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl

# Clock nets whose loads the placement's wires give more than this slew at
# SS (ps) get a larger driver, or a second one, before the tree is fixed
# (flow/common/clock_slew.tcl). On the layouts of release 1.4's first
# candidate every clock pin that the estimate read at 60 ps or less stayed
# at 54 ps or less at TT on the routed wires.
export CLOCK_SLEW_LIMIT ?= 60

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands and repair follows in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_FLOW)/cts_post.tcl
export LANE_TREE_SDC          = $(PROJECT_ROOT)/constraints/vdec_lane.budgets.sdc

# Margins in ps. The SRAM inputs need about 50 ps of hold at every corner.
# Hold repair keeps the setup margin, which stays above what routing takes.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN  = 15
