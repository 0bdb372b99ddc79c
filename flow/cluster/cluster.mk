# ============================================================================
# cluster.mk : layout of the cluster top through placement
# ============================================================================
# Included by the Makefile after its cluster synthesis block.

CLUSTER_WORK    := build/cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/vdec_cluster/base
CLUSTER_CONFIG  := $(CURDIR)/flow/cluster/config.mk
CLUSTER_SDCS    := $(wildcard constraints/vdec_cluster.*.sdc)
CLUSTER_FLOOR   := $(CLUSTER_CONFIG) flow/common/scan_swap.tcl \
                   $(addprefix flow/cluster/,geometry.tcl outline.tcl floorplan.tcl tapcell.tcl pdn.tcl write_pads.tcl parasitics.tcl)
CLUSTER_PLACE   := flow/cluster/scan_chains.tcl flow/cluster/functional_timing.tcl flow/common/scan_stitch.tcl
CLUSTER_DEF     := $(CLUSTER_WORK)/vdec_cluster.placed.def

# Lane views
# The hardened lane's abstract and SS timing view are named on the command
# line once they exist. Until then the abstract of the lane's floorplan and
# a timing view of the placed lane stand in.
LANE_ABSTRACT ?= $(CLUSTER_WORK)/lane/vdec_lane.lef
LANE_TIMING   ?= $(CLUSTER_WORK)/lane/vdec_lane_ss.lib
CLUSTER_LANE   = LANE_LEF=$(abspath $(LANE_ABSTRACT)) LANE_LIB="$(abspath $(LANE_TIMING))"

.PHONY: cluster floorplan-cluster place-cluster check-cluster-floorplan check-cluster-floorplan-cases
.PHONY: signoff-early-cluster picture-cluster bumps-cluster drop-cluster

cluster: place-cluster

# Both are read from the lane's own build, which is never remade from here:
# the lane's stages are stamped by content rather than named as targets.
LANE_VIEW := $(CLUSTER_WORK)/lane_view/results/asap7/vdec_lane/base

$(CLUSTER_WORK)/lane/views.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/3_6_place_repair_timing.odb \
	    flow/cluster/lane_abstract.tcl flow/cluster/lane_timing.tcl

# The lane's databases are copied, so that the views' logs stay here
$(CLUSTER_WORK)/lane/vdec_lane.lef: $(CLUSTER_WORK)/lane/views.stamp
	mkdir -p $(LANE_VIEW)
	cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_VIEW)/
	LANE_STAGE=2_floorplan LANE_ABSTRACT=$(abspath $@) \
	    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(CLUSTER_WORK)/lane_view,flow/cluster/lane_abstract.tcl,lane_abstract)

$(CLUSTER_WORK)/lane/vdec_lane_ss.lib: $(CLUSTER_WORK)/lane/views.stamp
	mkdir -p $(LANE_VIEW)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.sdc $(LANE_VIEW)/
	LANE_STAGE=3_6_place_repair_timing LANE_TIMING_VIEW=$(abspath $@) \
	    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(CLUSTER_WORK)/lane_view,flow/cluster/lane_timing.tcl,lane_timing)

# Floorplan: outline from the lane, lanes and SRAMs, pins, scan flops, taps,
# grid and bump pads
floorplan-cluster: $(CLUSTER_RESULTS)/2_floorplan.odb

$(CLUSTER_WORK)/floorplan.stamp: $(CLUSTER_NETLIST) $(LANE_ABSTRACT) $(LANE_TIMING) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(CLUSTER_NETLIST) $(CLUSTER_SDCS) $(CLUSTER_FLOOR) $(LANE_ABSTRACT) $(LANE_TIMING) tools/tools.mk

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_WORK)/floorplan.stamp
	$(call layout,$(CLUSTER_CONFIG),$(CURDIR)/$(CLUSTER_WORK),$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_LANE) do-1_synth do-floorplan)

# The bump pads for sign-off's supply sources, kept with their generator
bumps-cluster: signoff/vdec_cluster.bumps.toml

signoff/vdec_cluster.bumps.toml: $(CLUSTER_RESULTS)/2_floorplan.odb
	cp $(CLUSTER_RESULTS)/vdec_cluster.bumps.toml $@

# Placement: first placement, scan chains, timing-driven placement, repair
# of setup at the placement's wire estimate
place-cluster: $(CLUSTER_DEF)

$(CLUSTER_WORK)/place.stamp: $(CLUSTER_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(CLUSTER_WORK)/floorplan.stamp $(CLUSTER_PLACE) $(CLUSTER_CONFIG) tools/tools.mk

$(CLUSTER_RESULTS)/3_6_place_repair_timing.odb: $(CLUSTER_WORK)/place.stamp
	$(call layout,$(CLUSTER_CONFIG),$(CURDIR)/$(CLUSTER_WORK),$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_LANE) do-place do-3_6_place_repair_timing)

# Views and reports, then timing in each sign-off mode
$(CLUSTER_DEF): $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb flow/common/report_placed.tcl flow/cluster/report_modes.tcl
	$(CLUSTER_LANE) $(call layout_script,$(CLUSTER_CONFIG),$(CURDIR)/$(CLUSTER_WORK),flow/common/report_placed.tcl,3_report)
	$(CLUSTER_LANE) REPORT_STAGE=3_6_place_repair_timing \
	    $(call layout_script,$(CLUSTER_CONFIG),$(CURDIR)/$(CLUSTER_WORK),flow/cluster/report_modes.tcl,3_modes)

# Static drop at the bumps, an estimate ahead of sign-off. Each lane counts
# with LANE_POWER_W until its own power run exists.
LANE_POWER_W ?= 0.025

drop-cluster: $(CLUSTER_DEF)
	$(CLUSTER_LANE) LANE_POWER_W=$(LANE_POWER_W) \
	    $(call layout_script,$(CLUSTER_CONFIG),$(CURDIR)/$(CLUSTER_WORK),flow/cluster/grid_drop.tcl,3_drop) \
	    | grep -A9 '^#* IR report'

# Floorplan targets of the placed top
CHECK_FLOORPLAN = python3 scripts/check_top_floorplan.py --lane-lef $(LANE_ABSTRACT) \
    $(addprefix --macro-lef ,$(call macro_lefs,$(CLUSTER_MACROS))) --config $(CLUSTER_CONFIG)

check-cluster-floorplan: $(CLUSTER_DEF)
	$(CHECK_FLOORPLAN) --def $(CLUSTER_DEF)

# The check must fail on copies of the placed top with lane 1 moved 20 um
# east and one tensor bank turned R90
check-cluster-floorplan-cases: $(CLUSTER_DEF)
	mkdir -p $(CLUSTER_WORK)/cases
	awk '$$3 == "vdec_lane" && $$2 ~ /lane[^0-9]*1[^0-9]*$$/ { match($$0, /\( [0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 20000 " ") } { print }' \
	    $(CLUSTER_DEF) > $(CLUSTER_WORK)/cases/moved_lane.def
	sed '/g_bank\\\[2\\\]\.u_bank\.u_macro fakeram_256x128/ s/ FN + HALO/ W + HALO/' \
	    $(CLUSTER_DEF) > $(CLUSTER_WORK)/cases/turned_bank.def
	! $(CHECK_FLOORPLAN) --def $(CLUSTER_WORK)/cases/moved_lane.def > $(CLUSTER_WORK)/cases/moved_lane.log
	grep -q 'channel u_lane0 to u_lane1 is 26.048 um' $(CLUSTER_WORK)/cases/moved_lane.log
	! $(CHECK_FLOORPLAN) --def $(CLUSTER_WORK)/cases/turned_bank.def > $(CLUSTER_WORK)/cases/turned_bank.log
	grep -q 'g_bank\[2\].u_bank.u_macro is R90, not R0 or MY' $(CLUSTER_WORK)/cases/turned_bank.log
	@echo "check-cluster-floorplan-cases: both bad copies fail"

# Constraints and taps of the placed top, by sign-off
signoff-early-cluster: $(CLUSTER_DEF)
	signoff run signoff/vdec_cluster.toml --early $< --out build/signoff_early/cluster

picture-cluster: $(CLUSTER_DEF)
	klayout -zz -r flow/cluster/picture.py -rd layout=$< -rd picture=$(CLUSTER_WORK)/vdec_cluster.placed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"
