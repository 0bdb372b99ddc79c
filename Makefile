# ============================================================================
# Makefile : synthesis and layout of the lane and the cluster
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Cores of one run, pinned, and its threads
CPUS    ?= 0-7
THREADS ?= 8
CLOCK_GATING ?= 1

# Everything, from committed files: both levels to GDS with their views and
# the hand-off, every level's sign-off run and the project's own checks
.DEFAULT_GOAL := all
.PHONY: all
all: handoff signoff

include tools/tools.mk
-include scripts/structure.mk
-include scripts/checks.mk
-include scripts/proofs.mk

STAMP := flow/common/stamp.sh

# RTL of a level from its design description, without the macros' models
rtl_of = $(filter-out macros/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))

# ============================================================================
# Lane partition
# ============================================================================
LANE_MACROS   := fakeregfile_64x64 fakeram_256x64
LANE_UNITS    := clock_gate regfile_64x64 sram_256x64 skid_buffer list_sequencer boundary_finder \
                 compaction varint_decode delta_unit bank_writer lane
LANE_RTL      ?= $(or $(call rtl_of,designs/vdec_lane.json),rtl/vdec_pkg.sv $(LANE_UNITS:%=rtl/vdec_%.sv))
LANE_SDC      := constraints/vdec_lane.budgets.sdc
LANE_SDCS     := $(wildcard constraints/vdec_lane.*.sdc)
LANE_SYNTH    := build/synth/vdec_lane
LANE_NETLIST  := $(LANE_SYNTH)/vdec_lane.v
LANE_WORK     := build/lane
LANE_RESULTS  := $(LANE_WORK)/results/asap7/vdec_lane/base
LANE_CONFIG   := $(CURDIR)/flow/lane/config.mk
LANE_FLOOR    := $(LANE_CONFIG) $(addprefix flow/lane/,floorplan.tcl parasitics.tcl pdn.tcl tapcell.tcl) \
                 flow/common/scan_swap.tcl
LANE_PLACE    := flow/lane/place.mk flow/lane/chains.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl

.PHONY: lane synth-lane floorplan-lane place-lane check-lane check-lane-cases equivalence-lane
.PHONY: signoff-early-lane picture-lane FORCE
.PHONY: cts-lane grt-lane route-lane final-lane gds-lane views-lane signoff-lane picture-lane-routed

lane: gds-lane views-lane

# Synthesis
synth-lane: $(LANE_NETLIST)

$(LANE_SYNTH)/synth.stamp: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDCS) tools/synth.tcl tools/tools.mk -- $(CLOCK_GATING) $(LANE_MACROS)

$(LANE_NETLIST): $(LANE_SYNTH)/synth.stamp
	$(call synthesize,vdec_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_SYNTH),$(LANE_MACROS),)
	python3 flow/common/cell_counts.py $@ > $(LANE_SYNTH)/counts.rpt
	cat $(LANE_SYNTH)/counts.rpt

# Floorplan: scan flops, macros, pins, taps and grid
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_WORK)/floorplan.stamp: $(LANE_NETLIST) FORCE
	@$(STAMP) $@ $(LANE_NETLIST) $(LANE_SDCS) $(LANE_FLOOR) tools/tools.mk

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_WORK)/floorplan.stamp
	$(call layout,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),$(LANE_NETLIST),$(LANE_SDC),do-1_synth do-floorplan)

# Placement: first placement, scan chains, timing-driven placement, repair
# of setup at the placement's wire estimate
place-lane: $(LANE_WORK)/vdec_lane.placed.def

$(LANE_WORK)/place.stamp: $(LANE_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(LANE_WORK)/floorplan.stamp $(LANE_PLACE) tools/tools.mk

$(LANE_RESULTS)/3_6_place_repair_timing.odb: $(LANE_WORK)/place.stamp
	$(call layout,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),$(LANE_NETLIST),$(LANE_SDC),do-place do-3_6_place_repair_timing)

$(LANE_WORK)/vdec_lane.placed.def: $(LANE_RESULTS)/3_6_place_repair_timing.odb flow/common/report_placed.tcl
	$(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),flow/common/report_placed.tcl,3_report)

# Checks of the placed lane: constraints, macros and supplies
check-lane: $(LANE_WORK)/vdec_lane.placed.def
	for mode in func scan_shift; do \
	    CHECK_STAGE=3_6_place_repair_timing CHECK_SDC=$(CURDIR)/constraints/vdec_lane.$$mode.sdc \
	    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),flow/common/check_placed.tcl,3_check_$$mode) || exit 1; \
	done

# The same check on bad inputs: each must fail with its own message
LANE_CASES := tests/cases/flow
check_lane_case = CHECK_STAGE=$(1) CHECK_SDC=$(CURDIR)/$(2) \
    $(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),flow/common/check_placed.tcl,case_$(3)) \
    > $(LANE_WORK)/case_$(3).log 2>&1; \
    if [ $$? -eq 0 ]; then echo "case $(3) should fail"; exit 1; fi; \
    grep -q '$(4)' $(LANE_WORK)/case_$(3).log || { tail -20 $(LANE_WORK)/case_$(3).log; echo "case $(3) failed without: $(4)"; exit 1; }

check-lane-cases: $(LANE_WORK)/vdec_lane.placed.def
	$(call check_lane_case,3_6_place_repair_timing,$(LANE_CASES)/lane_unmatched.sdc,unmatched,get_ports seg_tuser matches nothing)
	$(call check_lane_case,3_6_place_repair_timing,$(LANE_CASES)/lane_unconstrained.sdc,unconstrained,check_setup: .*unconstrained)
	$(call layout_script,$(LANE_CONFIG),$(CURDIR)/$(LANE_WORK),$(LANE_CASES)/lane_bad_layout.tcl,case_bad_layout) > /dev/null
	$(call check_lane_case,lane_bad_layout,constraints/vdec_lane.func.sdc,layout,is turned R180)
	grep -q 'supply pin .* is not joined' $(LANE_WORK)/case_layout.log
	grep -q 'unclocked register/latch pin.*no spare flop' $(LANE_WORK)/case_layout.log
	@echo "check cases: 3 passed, 0 failed"

# Placed netlist against the RTL
equivalence-lane: $(LANE_WORK)/vdec_lane.placed.def
	$(call prove,vdec_lane,$(LANE_RTL),$(LANE_WORK)/vdec_lane.placed.v,$(LANE_SYNTH)/stages,$(LANE_MACROS),$(LANE_WORK)/equivalence)

# Constraints and taps of the placed lane, by sign-off
signoff-early-lane: $(LANE_WORK)/vdec_lane.placed.def
	signoff run signoff/vdec_lane.toml --early $< --out build/signoff_early/lane

picture-lane: $(LANE_WORK)/vdec_lane.placed.def
	klayout -zz -r flow/common/picture.py -rd layout=$< -rd picture=$(LANE_WORK)/vdec_lane.placed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(LANE_MACROS))"

# ----------------------------------------------------------------------------
# Lane after placement
# ----------------------------------------------------------------------------
# These stages read their own settings file, which includes config.mk, so
# that their settings leave the floorplan and placement standing
LANE_BACKEND := $(CURDIR)/flow/lane/backend.mk
LANE_CTS     := flow/lane/backend.mk flow/lane/cts.mk flow/lane/cts_pre.tcl flow/lane/cts_post.tcl flow/common/tree_freeze.tcl flow/common/clock_skew.tcl \
                flow/common/clock_slew.tcl
LANE_ROUTE   := flow/lane/route.mk flow/lane/grt_post.tcl
LANE_FINAL   := flow/lane/report_final.tcl
LANE_VIEWS   := $(LANE_WORK)/views
LANE_REPORTS := $(LANE_WORK)/reports/asap7/vdec_lane/base
LANE_CORNERS := ss tt ff

lane_stage = $(call layout,$(LANE_BACKEND),$(CURDIR)/$(LANE_WORK),$(LANE_NETLIST),$(LANE_SDC),$(1))
lane_script = $(call layout_script,$(LANE_BACKEND),$(CURDIR)/$(LANE_WORK),$(1),$(2))

# Clock tree, then setup and hold repair on the tree. The flow's tree step
# loads 3_place.odb, which its placement leaves without the repair, so the
# repaired placement is put in its place first.
cts-lane: $(LANE_RESULTS)/4_cts.odb

$(LANE_WORK)/cts.stamp: $(LANE_RESULTS)/3_6_place_repair_timing.odb FORCE
	@$(STAMP) $@ $(LANE_WORK)/place.stamp $(LANE_CTS) tools/tools.mk

$(LANE_RESULTS)/4_cts.odb: $(LANE_WORK)/cts.stamp
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call lane_stage,do-4_1_cts do-4_cts)

# Global route with repair at its parasitics
grt-lane: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_WORK)/grt.stamp: $(LANE_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(LANE_WORK)/cts.stamp $(LANE_ROUTE)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_WORK)/grt.stamp
	$(call lane_stage,do-5_1_grt)
	grep -E 'GRT-9010|GRT-9011' $(LANE_WORK)/logs/asap7/vdec_lane/base/5_1_grt.log | tail -2

# Detailed route and antenna repair
route-lane: $(LANE_RESULTS)/5_2_route.odb

$(LANE_WORK)/route.stamp: $(LANE_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(LANE_WORK)/grt.stamp

$(LANE_RESULTS)/5_2_route_drt.odb: $(LANE_WORK)/route.stamp
	$(call lane_stage,do-5_2_route)
	mv $(LANE_RESULTS)/5_2_route.odb $@

# ECO on the routed lane: hold buffers that the routed timing shows are not
# needed come off, and the changed nets are routed again. Its result is the
# routed stage that fill and the final report read.
.PHONY: eco-lane
eco-lane: $(LANE_RESULTS)/5_2_route.odb

$(LANE_WORK)/eco.stamp: $(LANE_RESULTS)/5_2_route_drt.odb FORCE
	@$(STAMP) $@ $(LANE_WORK)/route.stamp flow/lane/eco.tcl flow/lane/route.mk

$(LANE_RESULTS)/5_2_route.odb: $(LANE_WORK)/eco.stamp
	$(call lane_script,flow/lane/eco.tcl,5_2_eco)
	cat $(LANE_REPORTS)/5_2_eco.rpt

# Filler cells, final database and DEF, and timing at each corner on
# extracted parasitics

final-lane: $(LANE_CORNERS:%=$(LANE_REPORTS)/6_lane_%.rpt)

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_2_route.odb
	$(call lane_stage,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(LANE_REPORTS)/6_lane_%.rpt: $(LANE_RESULTS)/6_final.odb $(LANE_FINAL)
	REPORT_CORNER=$* $(call lane_script,$(LANE_FINAL),6_lane_$*)

# GDS, with the register files as empty cells
gds-lane: $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(call lane_stage,do-gds)

# Views for the top: the abstract, and one timing view a corner, each
# written in a session of its own
views-lane: $(LANE_CORNERS:%=$(LANE_VIEWS)/vdec_lane_%.lib) $(LANE_VIEWS)/vdec_lane.lef

$(LANE_VIEWS)/vdec_lane.lef: $(LANE_RESULTS)/6_final.odb flow/lane/write_views.tcl
	mkdir -p $(LANE_VIEWS)
	LANE_VIEW=lef VIEW_DIR=$(CURDIR)/$(LANE_VIEWS) \
	    $(call lane_script,flow/lane/write_views.tcl,6_views_lef)

$(LANE_VIEWS)/vdec_lane_%.lib: $(LANE_RESULTS)/6_final.odb flow/lane/write_views.tcl
	mkdir -p $(LANE_VIEWS)
	LANE_VIEW=$* VIEW_DIR=$(CURDIR)/$(LANE_VIEWS) \
	    $(call lane_script,flow/lane/write_views.tcl,6_views_$*)

# Picture of the routed lane
picture-lane-routed: $(LANE_RESULTS)/6_final.odb
	klayout -zz -r flow/common/picture.py -rd layout=$(LANE_RESULTS)/6_final.def \
	    -rd picture=$(LANE_WORK)/vdec_lane.routed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(LANE_MACROS))"

# Hold buffers of the routed lane by the class of path they serve, with the
# launch and capture clock arrivals at SS and FF, as at the top
.PHONY: hold-classes-lane
hold-classes-lane: $(LANE_RESULTS)/6_final.odb
	python3 scripts/hold_classes.py --level lane --database $(LANE_RESULTS)/6_final.odb \
	    --parasitics $(LANE_RESULTS)/6_final.spef --platform $(ASAP7) --out $(LANE_WORK)/hold_classes

# Sign-off of the routed lane
signoff-lane: final-lane gds-lane
	signoff run signoff/vdec_lane.toml $(SIGNOFF_ARGS) --out build/signoff/vdec_lane


# ============================================================================
# Cluster top
# ============================================================================
CLUSTER_MACROS  := fakeregfile_128x64 fakeram_256x128
CLUSTER_RTL     ?= $(or $(call rtl_of,designs/vdec_cluster.json),$(wildcard rtl/*.sv))
CLUSTER_SDC     := constraints/vdec_cluster.budgets.sdc
CLUSTER_SYNTH   := build/synth/vdec_cluster
CLUSTER_NETLIST := $(CLUSTER_SYNTH)/vdec_cluster.v

.PHONY: synth-cluster
synth-cluster: $(CLUSTER_NETLIST)

$(CLUSTER_SYNTH)/synth.stamp: FORCE
	@$(STAMP) $@ $(CLUSTER_RTL) $(wildcard constraints/vdec_cluster.*.sdc) tools/synth.tcl tools/tools.mk -- $(CLOCK_GATING) $(CLUSTER_MACROS)

# The lanes stay black boxes: each is hardened once and placed four times
$(CLUSTER_NETLIST): $(CLUSTER_SYNTH)/synth.stamp
	$(call synthesize,vdec_cluster,$(CLUSTER_RTL),$(CLUSTER_SDC),$(CLUSTER_SYNTH),$(CLUSTER_MACROS),vdec_lane)
	python3 flow/common/cell_counts.py $@ > $(CLUSTER_SYNTH)/counts.rpt
	cat $(CLUSTER_SYNTH)/counts.rpt

# ============================================================================
# Cluster top layout
# ============================================================================
include flow/cluster/cluster.mk

# ============================================================================
# Sign-off of every level
# ============================================================================
# Lane first, since the top's run needs the lane's. Every step runs, each
# with all of its own checks, and the target fails if any of them failed.
SIGNOFF_STEPS := signoff-lane signoff-cluster structure-final checks \
                 proof-compaction-mutant proof-compaction-mutant-cases \
                 proof-drain-pad-mutant proof-drain-pad-mutant-cases

# Options of every level's run: --release for the release bars, --record to
# renew runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) -k --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAIL $$step"; }; \
	done; \
	test $$failed -eq 0

# Continuous integration, after every level's variables
include scripts/ci.mk
