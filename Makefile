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

include tools/tools.mk
-include scripts/structure.mk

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
LANE_FLOOR    := $(LANE_CONFIG) $(wildcard flow/lane/*.tcl) flow/common/scan_swap.tcl
LANE_PLACE    := flow/lane/place.mk flow/common/scan_stitch.tcl

.PHONY: lane synth-lane floorplan-lane place-lane check-lane check-lane-cases equivalence-lane ci
.PHONY: signoff-early-lane picture-lane FORCE

lane: place-lane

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

# Subset for continuous integration
ci: check-lane check-lane-cases equivalence-lane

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
