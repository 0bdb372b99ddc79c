# ============================================================================
# cluster.mk : layout of the cluster top through placement
# ============================================================================
# Included by the Makefile after its cluster synthesis block.

CLUSTER_WORK    := build/cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/vdec_cluster/base
CLUSTER_CONFIG  := $(CURDIR)/flow/cluster/config.mk
CLUSTER_SDCS    := $(wildcard constraints/vdec_cluster.*.sdc)
CLUSTER_FLOOR   := $(CLUSTER_CONFIG) flow/common/scan_swap.tcl \
                   $(addprefix flow/cluster/,geometry.tcl outline.tcl floorplan.tcl stall_region.tcl tapcell.tcl pdn.tcl write_pads.tcl parasitics.tcl) \
                   signoff/frozen/vdec_cluster_1_2.def
CLUSTER_PLACE   := flow/cluster/scan_chains.tcl flow/cluster/functional_timing.tcl flow/common/scan_stitch.tcl \
                   flow/cluster/place_dp_pre.tcl \
                   flow/common/spares.tcl $(LANE_WORK)/reports/asap7/vdec_lane/base/scan_chains.rpt
CLUSTER_DEF     := $(CLUSTER_WORK)/vdec_cluster.placed.def

# Lane views
# The lane's own views from its routed stage are the default. While they
# lag behind the lane's floorplan, LANE_ABSTRACT and LANE_TIMING can name
# the stand-ins below: an abstract of the lane's floorplan, made here from
# its netlist and floorplan scripts, and a timing view of the placed lane.
LANE_ABSTRACT    ?= $(LANE_VIEWS)/vdec_lane.lef
LANE_TIMING      ?= $(LANE_VIEWS)/vdec_lane_ss.lib
LANE_TIMING_TT   ?= $(LANE_VIEWS)/vdec_lane_tt.lib
LANE_TIMING_FAST ?= $(LANE_VIEWS)/vdec_lane_ff.lib
LANE_GDS         ?= $(LANE_RESULTS)/6_final.gds
CLUSTER_LANE      = LANE_LEF=$(abspath $(LANE_ABSTRACT)) LANE_LIB="$(abspath $(LANE_TIMING))" \
                    LANE_LIB_TT="$(abspath $(LANE_TIMING_TT))" LANE_LIB_FAST="$(abspath $(LANE_TIMING_FAST))" \
                    LANE_GDS="$(abspath $(LANE_GDS))"

# Only the stand-ins are made here. The lane's own views are read, never
# remade: its stages are stamped by content rather than named as targets.
LANE_MADE_HERE = $(filter $(CLUSTER_WORK)/%,$(LANE_ABSTRACT) $(LANE_TIMING))

.PHONY: cluster floorplan-cluster place-cluster check-cluster-floorplan check-cluster-floorplan-cases
.PHONY: signoff-early-cluster picture-cluster bumps-cluster drop-cluster

cluster: place-cluster

LANE_VIEW := $(CLUSTER_WORK)/lane_view/results/asap7/vdec_lane/base

$(CLUSTER_WORK)/lane/abstract.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_NETLIST) $(LANE_FLOOR) flow/cluster/lane_abstract.tcl tools/tools.mk

$(CLUSTER_WORK)/lane/timing.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_RESULTS)/3_6_place_repair_timing.odb flow/cluster/lane_timing.tcl

# The lane's floorplan is made again in a folder of the top's, from the
# lane's netlist, so that the abstract carries the lane's present pins
$(CLUSTER_WORK)/lane/vdec_lane.lef: $(CLUSTER_WORK)/lane/abstract.stamp
	$(call layout,$(LANE_CONFIG),$(CURDIR)/$(CLUSTER_WORK)/lane_view,$(LANE_NETLIST),$(LANE_SDC),do-1_synth do-floorplan)
	LANE_STAGE=2_floorplan LANE_ABSTRACT=$(abspath $@) \
	    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(CLUSTER_WORK)/lane_view,flow/cluster/lane_abstract.tcl,lane_abstract)

$(CLUSTER_WORK)/lane/vdec_lane_ss.lib: $(CLUSTER_WORK)/lane/timing.stamp
	mkdir -p $(LANE_VIEW)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.sdc $(LANE_VIEW)/
	LANE_STAGE=3_6_place_repair_timing LANE_TIMING_VIEW=$(abspath $@) \
	    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(CLUSTER_WORK)/lane_view,flow/cluster/lane_timing.tcl,lane_timing)

# Floorplan: outline from the lane, lanes and SRAMs, pins, scan flops, taps,
# grid and bump pads
floorplan-cluster: $(CLUSTER_RESULTS)/2_floorplan.odb

# The lane's own views are made first from a clean build folder; once they
# exist, their content stamps decide, not their dates.
LANE_OWN_VIEWS = $(filter-out $(CLUSTER_WORK)/%,$(LANE_ABSTRACT) $(LANE_TIMING) $(LANE_TIMING_TT) $(LANE_TIMING_FAST))

$(CLUSTER_WORK)/floorplan.stamp: $(CLUSTER_NETLIST) $(LANE_MADE_HERE) FORCE | $(LANE_OWN_VIEWS)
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
# east (the 6.0 um channel then reads 26.0 um) and one tensor bank turned R90
check-cluster-floorplan-cases: $(CLUSTER_DEF)
	mkdir -p $(CLUSTER_WORK)/cases
	awk '$$3 == "vdec_lane" && $$2 ~ /lane[^0-9]*1[^0-9]*$$/ { match($$0, /\( [0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 20000 " ") } { print }' \
	    $(CLUSTER_DEF) > $(CLUSTER_WORK)/cases/moved_lane.def
	sed '/g_bank\\\[2\\\]\.u_bank\.u_macro fakeram_256x128/ s/ FN + HALO/ W + HALO/' \
	    $(CLUSTER_DEF) > $(CLUSTER_WORK)/cases/turned_bank.def
	! $(CHECK_FLOORPLAN) --def $(CLUSTER_WORK)/cases/moved_lane.def > $(CLUSTER_WORK)/cases/moved_lane.log
	grep -q 'channel u_lane0 to u_lane1 is 26\.0[0-9]* um, over 10\.0' $(CLUSTER_WORK)/cases/moved_lane.log
	! $(CHECK_FLOORPLAN) --def $(CLUSTER_WORK)/cases/turned_bank.def > $(CLUSTER_WORK)/cases/turned_bank.log
	grep -q 'g_bank\[2\].u_bank.u_macro is R90, not R0 or MY' $(CLUSTER_WORK)/cases/turned_bank.log
	@echo "check-cluster-floorplan-cases: both bad copies fail"

# Constraints and taps of the placed top, by sign-off
signoff-early-cluster: $(CLUSTER_DEF)
	signoff run signoff/vdec_cluster.toml --early $< --out build/signoff_early/cluster

picture-cluster: $(CLUSTER_DEF)
	klayout -zz -r flow/cluster/picture.py -rd layout=$< -rd picture=$(CLUSTER_WORK)/vdec_cluster.placed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"

# ============================================================================
# Cluster top after placement
# ============================================================================
# These stages read their own settings file, which includes config.mk, so
# that their settings leave the floorplan and placement standing. Each one
# runs again only when the content of its inputs changes.
CLUSTER_BACKEND := $(CURDIR)/flow/cluster/backend.mk
CLUSTER_REPORTS := $(CLUSTER_WORK)/reports/asap7/vdec_cluster/base
CLUSTER_CTS     := flow/cluster/backend.mk flow/cluster/cts_pre.tcl flow/cluster/cts_post.tcl \
                   flow/cluster/repair_modes.tcl flow/cluster/scan_reorder.tcl flow/common/tree_freeze.tcl flow/common/clock_skew.tcl \
                   flow/common/clock_slew.tcl
CLUSTER_ROUTE   := flow/cluster/grt_pre.tcl flow/cluster/grt_post.tcl flow/cluster/repair_modes.tcl
CLUSTER_CORNERS := ss tt ff
CLUSTER_MODES   := func scan_shift
CLUSTER_LANE_VIEWS = $(LANE_ABSTRACT) $(LANE_TIMING) $(LANE_TIMING_TT) $(LANE_TIMING_FAST)

cluster_stage  = $(call layout,$(CLUSTER_BACKEND),$(CURDIR)/$(CLUSTER_WORK),$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_LANE) $(1))
cluster_script = $(CLUSTER_LANE) $(call layout_script,$(CLUSTER_BACKEND),$(CURDIR)/$(CLUSTER_WORK),$(1),$(2))

.PHONY: cts-cluster grt-cluster route-cluster final-cluster gds-cluster picture-cluster-routed
.PHONY: handoff signoff-cluster

# Clock tree, then setup and hold repair on the tree. The flow's tree step
# loads 3_place.odb, which its placement leaves without the repair, so the
# repaired placement is put in its place first.
cts-cluster: $(CLUSTER_RESULTS)/4_cts.odb

$(CLUSTER_WORK)/cts.stamp: $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb FORCE
	@$(STAMP) $@ $(CLUSTER_WORK)/place.stamp $(CLUSTER_CTS) $(CLUSTER_LANE_VIEWS) tools/tools.mk

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_WORK)/cts.stamp
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $(CLUSTER_RESULTS)/3_place.odb
	$(call cluster_stage,do-4_1_cts do-4_cts)
	grep -E 'FLW-097|^(worst slack|tns)' $(CLUSTER_WORK)/logs/asap7/vdec_cluster/base/4_1_cts.log | tail -6

# Global route with repair at its parasitics. Overflow and timing are judged
# here, before detailed routing is started.
grt-cluster: $(CLUSTER_RESULTS)/5_1_grt.odb

$(CLUSTER_WORK)/grt.stamp: $(CLUSTER_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(CLUSTER_WORK)/cts.stamp $(CLUSTER_ROUTE)

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_WORK)/grt.stamp
	$(call cluster_stage,do-5_1_grt)
	grep -E 'GRT-9010|GRT-9011|GRT-0096' $(CLUSTER_WORK)/logs/asap7/vdec_cluster/base/5_1_grt.log | tail -3
	head -4 $(CLUSTER_REPORTS)/5_grt_timing.rpt

# Detailed route on M2 to M7 and antenna repair
route-cluster: $(CLUSTER_RESULTS)/5_2_route.odb

$(CLUSTER_WORK)/route.stamp: $(CLUSTER_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(CLUSTER_WORK)/grt.stamp

$(CLUSTER_RESULTS)/5_2_route_drt.odb: $(CLUSTER_WORK)/route.stamp
	$(call cluster_stage,do-5_2_route)
	mv $(CLUSTER_RESULTS)/5_2_route.odb $@

# ECO on the routed top: hold buffers that the routed timing shows are not
# needed are taken off the paths that miss setup, the logic ahead of the
# rest is repaired, and the changed nets are routed again. Its result is the
# routed stage that fill and the final report read.
.PHONY: eco-cluster
eco-cluster: $(CLUSTER_RESULTS)/5_2_route.odb

$(CLUSTER_WORK)/eco.stamp: $(CLUSTER_RESULTS)/5_2_route_drt.odb FORCE
	@$(STAMP) $@ $(CLUSTER_WORK)/route.stamp flow/cluster/eco.tcl flow/cluster/backend.mk

$(CLUSTER_RESULTS)/5_2_route.odb: $(CLUSTER_WORK)/eco.stamp
	$(call cluster_script,flow/cluster/eco.tcl,5_2_eco)
	tail -1 $(CLUSTER_REPORTS)/5_2_eco.rpt

# Filler cells, metal fill, final database and DEF, then timing of each mode
# at each corner on extracted parasitics
CLUSTER_FINAL_REPORTS := $(foreach mode,$(CLUSTER_MODES),$(CLUSTER_CORNERS:%=$(CLUSTER_REPORTS)/6_cluster_$(mode)_%.rpt))

final-cluster: $(CLUSTER_FINAL_REPORTS)

$(CLUSTER_RESULTS)/6_final.odb: $(CLUSTER_RESULTS)/5_2_route.odb flow/cluster/final_pre.tcl
	$(call cluster_stage,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(CLUSTER_REPORTS)/6_cluster_%.rpt: $(CLUSTER_RESULTS)/6_final.odb flow/cluster/report_final.tcl
	REPORT_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	    $(call cluster_script,flow/cluster/report_final.tcl,6_cluster_$*)
	head -8 $@

# GDS with the lanes' GDS merged in
gds-cluster: $(CLUSTER_RESULTS)/6_final.gds

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.odb $(LANE_GDS)
	$(call cluster_stage,do-gds)

# Hold buffers of the routed top by the class of path they serve, with the
# launch and capture clock arrivals at SS and FF
.PHONY: hold-classes-cluster
hold-classes-cluster: $(CLUSTER_RESULTS)/6_final.odb
	python3 scripts/hold_classes.py --database $(CLUSTER_RESULTS)/6_final.odb \
	    --parasitics $(CLUSTER_RESULTS)/6_final.spef --lane-views $(dir $(LANE_TIMING)) \
	    --platform $(ASAP7) --out $(CLUSTER_WORK)/hold_classes

# The clock tree alone over the outline: clock nets, clock cells, lanes and
# SRAMs, with the wires drawn five times stronger
.PHONY: picture-cluster-clock
picture-cluster-clock: $(CLUSTER_RESULTS)/6_final.odb
	python3 flow/cluster/clock_def.py $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_WORK)/vdec_cluster.clock.def
	klayout -zz -r flow/cluster/picture.py -rd layout=$(CLUSTER_WORK)/vdec_cluster.clock.def \
	    -rd picture=$(CLUSTER_WORK)/vdec_cluster.clock.png -rd gain=5 \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"

picture-cluster-routed: $(CLUSTER_RESULTS)/6_final.odb
	klayout -zz -r flow/cluster/picture.py -rd layout=$(CLUSTER_RESULTS)/6_final.def \
	    -rd picture=$(CLUSTER_WORK)/vdec_cluster.routed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract, one timing view a corner, each written in a session of its
# own, the netlists, parasitics and constraints of both levels, and the
# tables of spare groups and scan chains for metal fixes and the test
# program. They come from the flow variant that HANDOFF_VARIANT names.
HANDOFF         := build/handoff
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS  = $(CLUSTER_WORK)/results/asap7/vdec_cluster/$(HANDOFF_VARIANT)
HANDOFF_REPORTS  = $(foreach mode,$(CLUSTER_MODES),$(CLUSTER_CORNERS:%=$(CLUSTER_WORK)/reports/asap7/vdec_cluster/$(HANDOFF_VARIANT)/6_cluster_$(mode)_%.rpt))

handoff: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_REPORTS) flow/cluster/write_views.tcl $(CLUSTER_LANE_VIEWS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/vdec_cluster.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/vdec_cluster.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/vdec_cluster.spef
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/vdec_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/vdec_lane.spef
	cp $(LANE_ABSTRACT) $(HANDOFF)/vdec_lane.lef
	cp $(LANE_TIMING) $(HANDOFF)/vdec_lane_ss.lib
	cp $(LANE_TIMING_TT) $(HANDOFF)/vdec_lane_tt.lib
	cp $(LANE_TIMING_FAST) $(HANDOFF)/vdec_lane_ff.lib
	python3 scripts/spare_table.py $(LANE_RESULTS)/6_final.def --level lane --out $(HANDOFF)/vdec_lane.spares.rst
	python3 scripts/spare_table.py $(HANDOFF_RESULTS)/6_final.def --level top --out $(HANDOFF)/vdec_cluster.spares.rst
	python3 scripts/chain_table.py --top $(CLUSTER_REPORTS)/scan_chains.rpt \
	    --lane $(LANE_REPORTS)/scan_chains.rpt --out $(HANDOFF)/vdec_cluster.scan_chains.rst
	for view in lef sdc $(CLUSTER_CORNERS); do \
	    CLUSTER_VIEW=$$view VIEW_DIR=$(CURDIR)/$(HANDOFF) FLOW_VARIANT=$(HANDOFF_VARIANT) \
	    $(call cluster_script,flow/cluster/write_views.tcl,6_views_$$view) || exit 1; \
	done
	ls -l $(HANDOFF)

# Sign-off of the routed top
signoff-cluster: $(CLUSTER_FINAL_REPORTS) $(CLUSTER_RESULTS)/6_final.gds
	signoff run signoff/vdec_cluster.toml $(SIGNOFF_ARGS) --out build/signoff/vdec_cluster
