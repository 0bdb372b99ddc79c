# ============================================================================
# eco.mk : release 1.2.1 metal-only ECO on the routed 1.2 top
# ============================================================================
# Included by the Makefile after the cluster layout. The 1.2 RTL, bench and
# flow stay as they are, so the 1.2 database is rebuilt first and is the
# start of this stage. The patch is mapped onto the top's spare cells and
# reconnected in metal: no cell is added, removed, moved or resized.

ECO_PATCH   := eco/stalls_hold.patch
ECO_WORK    := build/eco
ECO_SOURCE  := $(ECO_WORK)/src
ECO_DESIGN  := designs/vdec_cluster_eco.json
ECO_SYNTH   := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH)/vdec_cluster.v
ECO_RTL      = $(call rtl_of,$(ECO_DESIGN))

.PHONY: eco-source synth-eco

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The committed RTL, bench and reference model, with the patch applied
eco-source: $(ECO_SOURCE)/patched.stamp

$(ECO_WORK)/source.stamp: FORCE
	@mkdir -p $(ECO_WORK)
	@$(STAMP) $@ $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py)

$(ECO_SOURCE)/patched.stamp: $(ECO_WORK)/source.stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	cp $< $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the 1.2 top, lanes as black boxes. This
# netlist is the reference that the ECO'd layout is proved equal to; no
# cell of it enters the layout.
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/synth.stamp: $(ECO_SOURCE)/patched.stamp FORCE
	@mkdir -p $(ECO_SYNTH)
	@$(STAMP) $@ $(ECO_RTL) $(wildcard constraints/vdec_cluster.*.sdc) tools/synth.tcl tools/tools.mk -- $(CLOCK_GATING) $(CLUSTER_MACROS)

$(ECO_NETLIST): $(ECO_SYNTH)/synth.stamp
	$(call synthesize,vdec_cluster,$(ECO_RTL),$(CLUSTER_SDC),$(ECO_SYNTH),$(CLUSTER_MACROS),vdec_lane)
	python3 flow/common/cell_counts.py $@ > $(ECO_SYNTH)/counts.rpt
	cat $(ECO_SYNTH)/counts.rpt

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed database
# ----------------------------------------------------------------------------
# The mapping connects spare cells of the routed 1.2 top, and only the nets
# whose pins change are routed again, on M2 to M4. The result is the filled
# stage of a flow variant of its own, which the flow's final report and GDS
# read.
ECO_MAP     := eco/stalls_hold.map
ECO_LAYERS  := M2-M4
ECO_RESULTS := $(CLUSTER_WORK)/results/asap7/vdec_cluster/eco
ECO_REPORTS := $(CLUSTER_WORK)/reports/asap7/vdec_cluster/eco
ECO_START   := $(CLUSTER_RESULTS)/6_final.odb
ECO_HOOK    := tools/eco_route.tcl

.PHONY: metal-eco final-eco gds-eco signoff-eco

metal-eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_WORK)/eco.stamp: $(ECO_START) FORCE
	@mkdir -p $(ECO_WORK)
	@$(STAMP) $@ $(ECO_MAP) $(ECO_START) flow/eco/metal_eco.tcl $(ECO_HOOK) $(CLUSTER_BACKEND) -- $(ECO_LAYERS)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/eco.stamp
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	for stage in 5_route 6_1_fill; do cp $(CLUSTER_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$stage.sdc; done
	ECO_MAP=$(abspath $(ECO_MAP)) ECO_SIGNAL_LAYERS=$(ECO_LAYERS) ECO_ROUTE_HOOK=$(abspath $(ECO_HOOK)) FLOW_VARIANT=eco \
	    $(call cluster_script,flow/eco/metal_eco.tcl,6_eco)
	grep -A1 "^route:\|^cells added" $(ECO_REPORTS)/6_eco.rpt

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
signoff-eco: $(ECO_FINAL_REPORTS) $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	signoff run signoff/vdec_cluster_eco.toml $(SIGNOFF_ARGS) --out build/signoff/vdec_cluster_eco

# ----------------------------------------------------------------------------
# Masks of the ECO
# ----------------------------------------------------------------------------
# The 1.2 and 1.2.1 GDS of the top compared layer by layer; only metal and
# via layers may differ, and only those the change routes on. The same
# comparison must pass a pair that differs in a wire and a via, and fail a
# pair with a changed base layer or a moved cell.
ECO_LAYER_MAP := $(ASAP7)/KLayout/asap7.lyp
ECO_MASKS     := M1,V1,M2,V2,M3,V3,M4
MASK_CASES    := $(ECO_WORK)/masks/cases
LAYER_DIFF     = $(PYTHON_EXE) scripts/gds_layer_diff.py --layers $(ECO_LAYER_MAP)

.PHONY: masks-eco mask-cases

masks-eco: $(CLUSTER_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds mask-cases
	$(LAYER_DIFF) $(CLUSTER_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds --top vdec_cluster \
	    --allow $(ECO_MASKS) --out $(ECO_WORK)/masks/vdec_cluster.txt
	$(LAYER_DIFF) $(LANE_GDS) $(LANE_GDS) --top vdec_lane --out $(ECO_WORK)/masks/vdec_lane.txt

mask-cases:
	rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) tests/cases/eco/make_gds_cases.py $(MASK_CASES)
	$(LAYER_DIFF) $(MASK_CASES)/start.gds $(MASK_CASES)/start.gds --top top | tee $(MASK_CASES)/same.log
	grep -q "0 layers differ" $(MASK_CASES)/same.log
	$(LAYER_DIFF) $(MASK_CASES)/start.gds $(MASK_CASES)/wire.gds --top top --allow M1,V1,M2 | tee $(MASK_CASES)/wire.log
	grep -q "PASS: 3 layers differ, masks M1,M2,V1" $(MASK_CASES)/wire.log
	! $(LAYER_DIFF) $(MASK_CASES)/start.gds $(MASK_CASES)/wire.gds --top top --allow M1,V1 > $(MASK_CASES)/narrow.log
	grep -q "FAIL: M2 drawing differs" $(MASK_CASES)/narrow.log
	! $(LAYER_DIFF) $(MASK_CASES)/start.gds $(MASK_CASES)/active.gds --top top > $(MASK_CASES)/active.log
	grep -q "Active drawing is no metal or via layer" $(MASK_CASES)/active.log
	! $(LAYER_DIFF) $(MASK_CASES)/start.gds $(MASK_CASES)/moved.gds --top top > $(MASK_CASES)/moved.log
	grep -q "places inverter" $(MASK_CASES)/moved.log
	@echo "mask-cases: a routing change passes, a narrower allowance, a base layer and a moved cell fail"

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------------
# The same scripts as at 1.2, on the ECO's netlists, extraction and bench:
# scan shift through every chain, the four-state reset of the patched RTL and
# of the netlists, gated flops and SLVT share, the spare table with the used
# cells, power ratios and SRAM enables on the bench's activity, flat timing
# with the lanes, the hand-off models against their netlists and the
# lane-enable paths.
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_STRUCTURE      = STRUCTURE_LANE_DEF=$(LANE_RESULTS)/6_final.def STRUCTURE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
                     STRUCTURE_TOP_DEF=$(ECO_RESULTS)/6_final.def STRUCTURE_TOP_NETLIST=$(ECO_FINAL_NETLIST) \
                     STRUCTURE=$(ECO_WORK)/structure
ECO_CHECKS         = CHECKS_STAGE=eco CHECKS_DESIGN=$(ECO_DESIGN) \
                     CHECKS_TOP_NETLIST=build/signoff/vdec_cluster_eco/layout/final.v \
                     CHECKS_TOP_SPEF=build/signoff/vdec_cluster_eco/parasitics \
                     CHECKS_TOP_SIGNOFF=build/signoff/vdec_cluster_eco

.PHONY: structure-eco checks-eco reset-x-eco rerouted-eco picture-eco

reset-x-eco: $(ECO_SOURCE)/patched.stamp
	python3 scripts/reset_x_check.py --level top --work $(ECO_WORK)/structure/reset/top_rtl \
	    $(filter %vdec_pkg.sv,$(ECO_RTL)) $(filter-out %vdec_pkg.sv,$(ECO_RTL))

structure-eco: structure-cases check-lane-floorplan reset-x-rtl reset-x-eco $(ECO_FINAL_NETLIST)
	$(MAKE) --no-print-directory gated-flops slvt-share scan-shift-lane scan-shift-top reset-x-gates \
	    spare-tables spare-table-cases $(ECO_STRUCTURE)

checks-eco:
	$(MAKE) --no-print-directory check-power check-sram-enables check-flat-timing power-table \
	    check-views lane-enable-timing check-abstract-eco $(ECO_CHECKS)

# Nets whose wires differ from 1.2, with their lengths
rerouted-eco: $(ECO_RESULTS)/6_final.odb
	python3 scripts/eco_nets.py $(CLUSTER_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def --out $(ECO_WORK)/rerouted.txt

# Picture of the used spare cells and the rerouted nets among the 1.2 cells
picture-eco: rerouted-eco
	klayout -zz -r flow/eco/picture.py -rd layout=$(ECO_RESULTS)/6_final.def \
	    -rd nets=$(ECO_WORK)/rerouted.txt -rd picture=$(ECO_WORK)/vdec_cluster.eco.png \
	    -rd lefs="$(ASAP7_LEFS) $(call macro_lefs,$(CLUSTER_MACROS)) $(abspath $(LANE_ABSTRACT))"

# The 1.2 abstract, written again from the 1.2 database, must equal the
# hand-off's from the ECO, since the ECO keeps pins, outline and the layers
# above M4. The same comparison must fail on a copy with one pin shape moved.
.PHONY: check-abstract-eco
check-abstract-eco: handoff
	mkdir -p $(ECO_WORK)/abstract
	CLUSTER_VIEW=lef VIEW_DIR=$(CURDIR)/$(ECO_WORK)/abstract FLOW_VARIANT=base \
	    $(call cluster_script,flow/cluster/write_views.tcl,6_views_lef_base)
	cmp $(ECO_WORK)/abstract/vdec_cluster.lef $(HANDOFF)/vdec_cluster.lef
	awk '/RECT/ && !done { $$2 = $$2 + 1; done = 1 } { print }' $(HANDOFF)/vdec_cluster.lef > $(ECO_WORK)/abstract/moved_pin.lef
	! cmp -s $(ECO_WORK)/abstract/vdec_cluster.lef $(ECO_WORK)/abstract/moved_pin.lef
	@echo "check-abstract-eco: the abstract of the ECO equals the 1.2 abstract, and a moved pin is seen"
