# ============================================================================
# eco.mk : release 1.1 functional ECO on the routed 1.0 top
# ============================================================================
# Included by the Makefile after the cluster layout. The 1.0 RTL, bench and
# flow stay as they are, so the 1.0 database is rebuilt first and is the
# start of this stage.

ECO_PATCH   := eco/stalls.patch
ECO_WORK    := build/eco
ECO_SOURCE  := $(ECO_WORK)/src
ECO_DESIGN  := designs/vdec_cluster_eco.json
ECO_SYNTH   := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH)/vdec_cluster.v
ECO_RESULTS := $(CLUSTER_WORK)/results/asap7/vdec_cluster/eco
ECO_REPORTS := $(CLUSTER_WORK)/reports/asap7/vdec_cluster/eco
ECO_LOGS    := $(CLUSTER_WORK)/logs/asap7/vdec_cluster/eco
ECO_START   := $(CLUSTER_RESULTS)/6_final.odb
ECO_SCRIPTS := flow/eco/cone_patch.py flow/eco/functional_eco.tcl
ECO_RTL      = $(call rtl_of,$(ECO_DESIGN))

.PHONY: eco-source synth-eco cone-eco functional-eco frozen-eco final-eco gds-eco signoff-eco

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The committed RTL, bench and reference model, with the patch applied
eco-source: $(ECO_SOURCE)/patched.stamp

$(ECO_WORK)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py)

$(ECO_SOURCE)/patched.stamp: $(ECO_WORK)/source.stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	cp $< $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the 1.0 top, lanes as black boxes
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/synth.stamp: $(ECO_SOURCE)/patched.stamp FORCE
	@$(STAMP) $@ $(ECO_RTL) $(wildcard constraints/vdec_cluster.*.sdc) tools/synth.tcl tools/tools.mk -- $(CLOCK_GATING) $(CLUSTER_MACROS)

$(ECO_NETLIST): $(ECO_SYNTH)/synth.stamp
	$(call synthesize,vdec_cluster,$(ECO_RTL),$(CLUSTER_SDC),$(ECO_SYNTH),$(CLUSTER_MACROS),vdec_lane)
	python3 flow/common/cell_counts.py $@ > $(ECO_SYNTH)/counts.rpt
	cat $(ECO_SYNTH)/counts.rpt

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
# New registers are found by name, and the 1.0 registers whose logic the
# patch changes are named in eco/. Their cones and new clock gates are
# listed cell by cell.
ECO_CONES := $(ECO_WORK)/cones.tcl

cone-eco: $(ECO_CONES)

$(ECO_CONES): $(ECO_NETLIST) $(CLUSTER_NETLIST) $(ECO_START) flow/eco/cone_patch.py eco/stalls.registers
	python3 flow/eco/cone_patch.py --old $(CLUSTER_NETLIST) --new $(ECO_NETLIST) \
	    --placed $(CLUSTER_RESULTS)/6_final.v --changed eco/stalls.registers --out $(ECO_WORK)/cones.json \
	    --lef $(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(LANE_ABSTRACT) | tee $(ECO_WORK)/cones.rpt

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The cones go into the routed 1.0 top with every other cell held, and only
# the changed nets are repaired and routed. The result is the filled stage of
# a flow variant of its own, which the flow's final report and GDS read.
functional-eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_WORK)/eco.stamp: $(ECO_CONES) FORCE
	@$(STAMP) $@ $(ECO_CONES) $(ECO_START) flow/eco/functional_eco.tcl $(CLUSTER_BACKEND)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/eco.stamp
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	for stage in 5_route 6_1_fill; do cp $(CLUSTER_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$stage.sdc; done
	ECO_CONES=$(abspath $(ECO_CONES)) FLOW_VARIANT=eco $(call cluster_script,flow/eco/functional_eco.tcl,6_eco)
	tail -4 $(ECO_REPORTS)/6_eco.rpt

# Sign-off's frozen table, with every cell that the stage removed, kept with
# its generator
ECO_FROZEN := signoff/vdec_cluster_eco.frozen.toml

frozen-eco: $(ECO_FROZEN)

$(ECO_FROZEN): $(ECO_RESULTS)/6_1_fill.odb flow/eco/frozen_table.py
	python3 flow/eco/frozen_table.py --report $(ECO_REPORTS)/6_eco.rpt --cones $(ECO_WORK)/cones.json \
	    --start $(CLUSTER_RESULTS)/6_final.def --out $@

# Final database, extraction and GDS by the flow's own steps
ECO_FINAL_REPORTS := $(foreach mode,$(CLUSTER_MODES),$(CLUSTER_CORNERS:%=$(ECO_REPORTS)/6_cluster_$(mode)_%.rpt))

final-eco: $(ECO_FINAL_REPORTS)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb flow/cluster/final_pre.tcl
	$(call cluster_stage,FLOW_VARIANT=eco do-6_final.sdc do-6_report)

$(ECO_REPORTS)/6_cluster_%.rpt: $(ECO_RESULTS)/6_final.odb flow/cluster/report_final.tcl
	FLOW_VARIANT=eco REPORT_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	    $(call cluster_script,flow/cluster/report_final.tcl,6_cluster_$*)
	head -8 $@

gds-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(LANE_GDS)
	$(call cluster_stage,FLOW_VARIANT=eco do-gds)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
signoff-eco: $(ECO_FINAL_REPORTS) $(ECO_RESULTS)/6_final.gds $(ECO_FROZEN)
	signoff run signoff/vdec_cluster_eco.toml $(SIGNOFF_ARGS) --out build/signoff/vdec_cluster_eco

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------------
# The same scripts as at 1.0, on the ECO's netlists, extraction and bench:
# scan shift through every chain, the four-state reset of the patched RTL and
# of the netlists, gated flops and SLVT share, power ratios and SRAM enables
# on the bench's activity, flat timing with the lanes, the hand-off models
# against their netlists, and the abstract against 1.0's.
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_STRUCTURE      = STRUCTURE_LANE_DEF=$(LANE_RESULTS)/6_final.def STRUCTURE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
                     STRUCTURE_TOP_NETLIST=$(ECO_FINAL_NETLIST) STRUCTURE=$(ECO_WORK)/structure
ECO_CHECKS         = CHECKS_STAGE=eco CHECKS_DESIGN=$(ECO_DESIGN) \
                     CHECKS_TOP_NETLIST=build/signoff/vdec_cluster_eco/layout/final.v \
                     CHECKS_TOP_SPEF=build/signoff/vdec_cluster_eco/parasitics \
                     CHECKS_TOP_SIGNOFF=build/signoff/vdec_cluster_eco

.PHONY: structure-eco checks-eco reset-x-eco

reset-x-eco: $(ECO_SOURCE)/patched.stamp
	python3 scripts/reset_x_check.py --level top --work $(ECO_WORK)/structure/reset/top_rtl \
	    $(filter %vdec_pkg.sv,$(ECO_RTL)) $(filter-out %vdec_pkg.sv,$(ECO_RTL))

structure-eco: structure-cases check-lane-floorplan reset-x-rtl reset-x-eco $(ECO_FINAL_NETLIST)
	$(MAKE) --no-print-directory gated-flops slvt-share scan-shift-lane scan-shift-top reset-x-gates $(ECO_STRUCTURE)

checks-eco:
	$(MAKE) --no-print-directory check-power check-sram-enables check-flat-timing power-table \
	    check-views lane-enable-timing check-abstract-eco $(ECO_CHECKS)

# Picture of the new cells, in red, among the kept ones
.PHONY: picture-eco
picture-eco: $(ECO_RESULTS)/6_final.odb
	klayout -zz -r flow/eco/picture.py -rd layout=$(ECO_RESULTS)/6_final.def \
	    -rd start=$(CLUSTER_RESULTS)/6_final.def -rd picture=$(ECO_WORK)/vdec_cluster.eco.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"

# The 1.0 abstract, written again from the 1.0 database, must equal the
# hand-off's from the ECO, since the ECO keeps pins, outline and layers. The
# same comparison must fail on a copy with one pin shape moved.
.PHONY: check-abstract-eco
check-abstract-eco: handoff
	mkdir -p $(ECO_WORK)/abstract
	CLUSTER_VIEW=lef VIEW_DIR=$(CURDIR)/$(ECO_WORK)/abstract FLOW_VARIANT=base \
	    $(call cluster_script,flow/cluster/write_views.tcl,6_views_lef_base)
	cmp $(ECO_WORK)/abstract/vdec_cluster.lef $(HANDOFF)/vdec_cluster.lef
	awk '/RECT/ && !done { $$2 = $$2 + 1; done = 1 } { print }' $(HANDOFF)/vdec_cluster.lef > $(ECO_WORK)/abstract/moved_pin.lef
	! cmp -s $(ECO_WORK)/abstract/vdec_cluster.lef $(ECO_WORK)/abstract/moved_pin.lef
	@echo "check-abstract-eco: the abstract of the ECO equals the 1.0 abstract, and a moved pin is seen"

# Picture of the whole routed top of release 1.1, as at 1.0
.PHONY: picture-eco-routed
picture-eco-routed: $(ECO_RESULTS)/6_final.odb
	klayout -zz -r flow/cluster/picture.py -rd layout=$(ECO_RESULTS)/6_final.def \
	    -rd picture=$(ECO_WORK)/vdec_cluster.routed.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"
