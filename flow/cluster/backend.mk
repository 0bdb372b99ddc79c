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
# balanced against the insertion delay in their timing view. The buffers are
# SLVT, as in the lanes, so that both levels scale alike from SS to FF; left
# to choose, the tree builder took LVT in one run and SLVT in another.
# Register pins aim at 40 ps at SS (about 35 ps at TT), which leaves the
# routed wires 25 ps up to the 60 ps limit at TT. No wire of the tree runs
# more than 80 um between two of its cells, since the trunk's buffer inputs
# read up to 74 ps at TT on the routed top with longer ones (run P2). Every
# level above the leaves gets double width and spacing.
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 40 \
                     -distance_between_buffers 80 -apply_ndr full \
                     -buf_list {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_pre.tcl

# Clock gates whose enable has less setup slack than this after the tree
# (ps, SS) drive their registers directly (cts_post.tcl)
export CLUSTER_PUSH_LIMIT ?= 80

# Clock gates whose registers arrive more than this after the mean of the
# core's registers after the tree (ps, SS, placement wires) and that reach
# them through one buffer of their own drive them directly (cts_post.tcl)
export CLUSTER_COLLAPSE_LATE ?= 10

# Clock nets whose loads the placement's wires give more than the first
# slew at SS (ps) get a larger driver before the tree is fixed, or at the
# largest size a second driver at the same level, and those that stay over
# the second get a repeater (flow/common/clock_slew.tcl). The estimate is
# optimistic on the crowded channels along the lanes, where the router takes
# clock nets partly at the default width and on M2 and M3. There a leaf of
# clock gates that it read at 56 ps came at 65 ps at TT on the routed wires,
# and with drivers made larger from 50 ps on, the worst routed pin came at
# 55 ps. Repeaters add a buffer's delay to their branch, so they are kept
# for the nets that the largest driver leaves over 58 ps.
export CLOCK_SLEW_LIMIT       ?= 50
export CLOCK_SLEW_SPLIT_LIMIT ?= 58

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands and repair follows in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CLUSTER_FLOW)/cts_post.tcl
export CLUSTER_TREE_SDC       = $(PROJECT_ROOT)/constraints/vdec_cluster.budgets.sdc

# Delay cells for hold repair. The tensor banks' write data is setup-critical
# at SS and needs hold at FF, and HB3xp67 and HB4xp67 cost 2.35 and 2.49 ps
# at SS for each ps that they give at FF, against 1.92 for BUFx2, so only
# the two smaller ones serve here.
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R

# ECO on the routed top: setup below the target is repaired, and a hold
# buffer that no path needs stays where the setup through it is below the
# first figure or its nets span more than the second (ps, um). Both limits
# are left open: with 50 ps and 20 um, and with 20 ps, the top kept more
# buffers and ended with less setup after the sizing on the rerouted wires.
export ECO_SETUP_TARGET ?= 20
export ECO_KEEP_SETUP   ?= -1000
export ECO_KEEP_SPAN    ?= 1000

# Extra hold margin of the data inputs in the ECO's repairs (ps)
export PORT_HOLD_MARGIN ?= 6

# Hold slack that the ECO's last repair on the routed wires keeps (ps): the
# 8 ps of the earlier repairs and the up to 5.1 ps by which sign-off's
# extraction read hold at FF lower than the flow's on run P11
export ECO_HOLD_FINAL ?= 13

# Margins in ps. The SRAM inputs need about 50 ps of hold at every corner.
# Hold repair keeps the setup margin, which stays above what routing takes.
export SETUP_SLACK_MARGIN ?= 25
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
export PRE_GLOBAL_ROUTE_TCL    = $(CLUSTER_FLOW)/grt_pre.tcl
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
