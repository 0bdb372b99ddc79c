# ============================================================================
# structure.mk : structural, floorplan, scan and reset checks
# ============================================================================

STRUCTURE       := build/structure
STRUCTURE_CASES := tests/cases/structure
comma           := ,

# Final views of each level. The placed lane and the synthesized top stand
# in until the routed netlists exist. The lane's netlist is written with its
# DEF, which is the prerequisite that the layout flow knows how to build.
STRUCTURE_LANE_DEF      ?= build/lane/vdec_lane.placed.def
STRUCTURE_LANE_NETLIST  ?= build/lane/vdec_lane.placed.v
STRUCTURE_TOP_NETLIST   ?= build/synth/vdec_cluster/vdec_cluster.v
STRUCTURE_LANE_SETTINGS ?= flow/lane/config.mk flow/lane/floorplan.tcl

.PHONY: structure structure-cases gated-flops slvt-share check-lane-floorplan
.PHONY: scan-shift-lane scan-shift-top reset-x-rtl reset-x-gates

structure: structure-cases gated-flops slvt-share check-lane-floorplan scan-shift-lane reset-x-rtl

# The same figures on the routed netlists of both levels, with the top's
# scan shift and the gate-level reset. The floorplan check stays on the
# placed lane, since the final DEF holds filler cells.
STRUCTURE_FINAL = STRUCTURE_LANE_DEF=build/lane/results/asap7/vdec_lane/base/6_final.def \
                  STRUCTURE_TOP_DEF=build/cluster/results/asap7/vdec_cluster/base/6_final.def \
                  STRUCTURE_LANE_NETLIST=build/lane/results/asap7/vdec_lane/base/6_final.v \
                  STRUCTURE_TOP_NETLIST=build/cluster/results/asap7/vdec_cluster/base/6_final.v

.PHONY: structure-final
structure-final: structure-cases check-lane-floorplan reset-x-rtl
	$(MAKE) --no-print-directory gated-flops slvt-share scan-shift-lane scan-shift-top reset-x-gates \
	    spare-tables spare-table-cases $(STRUCTURE_FINAL)

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Every row point of each routed level within 30 um of a group. The same
# check must fail on a copy of the lane with one group taken out.
STRUCTURE_TOP_DEF ?= build/cluster/results/asap7/vdec_cluster/base/6_final.def

.PHONY: spare-tables spare-table-cases
spare-tables: $(STRUCTURE_LANE_DEF) $(STRUCTURE_TOP_DEF)
	mkdir -p $(STRUCTURE)/spares
	python3 scripts/spare_table.py $(STRUCTURE_LANE_DEF) --level lane --out $(STRUCTURE)/spares/vdec_lane.rst
	python3 scripts/spare_table.py $(STRUCTURE_TOP_DEF) --level top --out $(STRUCTURE)/spares/vdec_cluster.rst

spare-table-cases: $(STRUCTURE_LANE_DEF)
	mkdir -p $(STRUCTURE)/spares
	grep -v ' spare_05_' $(STRUCTURE_LANE_DEF) > $(STRUCTURE)/spares/lane_missing_group.def
	! python3 scripts/spare_table.py $(STRUCTURE)/spares/lane_missing_group.def --level lane \
	    > $(STRUCTURE)/spares/lane_missing_group.log
	grep -q 'FAIL: lane, .* groups, farthest row point' $(STRUCTURE)/spares/lane_missing_group.log
	@echo "spare-table-cases: the lane without group 05 fails"

# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------
gated-flops: $(STRUCTURE_LANE_DEF) $(STRUCTURE_TOP_NETLIST)
	python3 scripts/gated_flops.py --lane $(STRUCTURE_LANE_NETLIST) --top $(STRUCTURE_TOP_NETLIST)

slvt-share: $(STRUCTURE_LANE_DEF) $(STRUCTURE_TOP_NETLIST)
	python3 scripts/slvt_share.py --lane $(STRUCTURE_LANE_NETLIST) --top $(STRUCTURE_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Placed lane
# ----------------------------------------------------------------------------
check-lane-floorplan: $(STRUCTURE_LANE_DEF)
	python3 scripts/check_lane_floorplan.py $(STRUCTURE_LANE_DEF) --settings $(STRUCTURE_LANE_SETTINGS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift-lane: $(STRUCTURE_LANE_DEF)
	python3 scripts/scan_shift_sim.py $(STRUCTURE_LANE_NETLIST) --top vdec_lane --chains 4 \
	    --clocks clk --models $(wildcard macros/*.sv) --work $(STRUCTURE)/scan/lane

# The top's netlist holds the lanes as instances, so the lane's is read too
scan-shift-top: $(STRUCTURE_LANE_DEF) $(STRUCTURE_TOP_NETLIST)
	python3 scripts/scan_shift_sim.py $(STRUCTURE_TOP_NETLIST) $(STRUCTURE_LANE_NETLIST) --top vdec_cluster \
	    --chains 21 --clocks clk ring_clk --models $(wildcard macros/*.sv) --work $(STRUCTURE)/scan/top

# ----------------------------------------------------------------------------
# Reset from an all-X start
# ----------------------------------------------------------------------------
reset-x-rtl:
	python3 scripts/reset_x_check.py --level lane --work $(STRUCTURE)/reset/lane_rtl
	python3 scripts/reset_x_check.py --level top --work $(STRUCTURE)/reset/top_rtl

reset-x-gates: $(STRUCTURE_LANE_DEF) $(STRUCTURE_TOP_NETLIST)
	python3 scripts/reset_x_check.py --level lane --gates --work $(STRUCTURE)/reset/lane_gates \
	    $(STRUCTURE_LANE_NETLIST)
	python3 scripts/reset_x_check.py --level top --gates --work $(STRUCTURE)/reset/top_gates \
	    $(STRUCTURE_TOP_NETLIST) $(STRUCTURE_LANE_NETLIST)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each good case must pass and each bad one must fail with its own message,
# so that a check which passes everything, or fails for another reason, is
# caught.
expect_pass = $(1) > $(STRUCTURE)/cases/$(2).log 2>&1 || { cat $(STRUCTURE)/cases/$(2).log; echo "case $(2) should pass"; exit 1; }
expect_fail = if $(1) > $(STRUCTURE)/cases/$(2).log 2>&1; then cat $(STRUCTURE)/cases/$(2).log; echo "case $(2) should fail"; exit 1; fi; \
    grep -q '$(3)' $(STRUCTURE)/cases/$(2).log || { cat $(STRUCTURE)/cases/$(2).log; echo "case $(2) failed without: $(3)"; exit 1; }

STRUCTURE_NETLISTS  = --lane $(STRUCTURE_CASES)/$(1).v --top $(STRUCTURE_CASES)/$(2).v
STRUCTURE_FLOORPLAN = python3 scripts/check_lane_floorplan.py $(STRUCTURE_CASES)/$(1).def \
    --settings $(STRUCTURE_CASES)/$(2).mk --chains 1 --utilization 0 100
STRUCTURE_SCAN      = python3 scripts/scan_shift_sim.py $(STRUCTURE_CASES)/$(1).v --top scan_case \
    --chains 2 --clocks clk --work $(STRUCTURE)/cases/$(1)
STRUCTURE_RESET     = python3 scripts/reset_x_check.py --level lane --top reset_case_lane --models \
    --work $(STRUCTURE)/cases/$(1) $(STRUCTURE_CASES)/$(1).sv

structure-cases:
	mkdir -p $(STRUCTURE)/cases
	$(call expect_pass,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_small,top_small),gated_good)
	$(call expect_fail,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_small,top_ungated),gated_ungated,top .* 50.00%)
	$(call expect_fail,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_garbled,top_small),gated_garbled,cannot parse)
	$(call expect_fail,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_missing,top_small),gated_missing,no netlist)
	$(call expect_pass,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_small,top_spare),gated_spare)
	$(call expect_fail,python3 scripts/gated_flops.py $(call STRUCTURE_NETLISTS,lane_small,top_spare_clocked),gated_spare_clocked,spare flop spare_00_flop has a clock pin that no tie cell holds)
	$(call expect_pass,python3 scripts/slvt_share.py $(call STRUCTURE_NETLISTS,lane_small,top_small),slvt_good)
	$(call expect_fail,python3 scripts/slvt_share.py $(call STRUCTURE_NETLISTS,lane_slvt,top_small),slvt_heavy,lane .* 83.33%)
	$(call expect_fail,python3 scripts/slvt_share.py $(call STRUCTURE_NETLISTS,lane_garbled,top_small),slvt_garbled,cannot parse)
	$(call expect_pass,$(call STRUCTURE_FLOORPLAN,lane_small,lane_small_settings),floorplan_good)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_pin_side,lane_small_settings),floorplan_pin_side,seg_valid on the south edge)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_orientation,lane_small_settings),floorplan_orientation,placed S$(comma) not R0 or MY)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_keepout,lane_small_settings),floorplan_keepout,keep-out .* holds 1 cells)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_chain,lane_small_settings),floorplan_chain,scan input of f1 is open)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_layer,lane_small_settings),floorplan_layer,M7 used by pins)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_small,lane_m7_settings),floorplan_settings,allowed up to M7)
	$(call expect_fail,$(call STRUCTURE_FLOORPLAN,lane_missing,lane_small_settings),floorplan_missing,cannot read the inputs)
	$(call expect_pass,$(call STRUCTURE_SCAN,scan_small),scan_good)
	$(call expect_fail,$(call STRUCTURE_SCAN,scan_se_low),scan_se_low,chain 0 length 2 checked 64 errors [1-9])
	$(call expect_fail,$(call STRUCTURE_SCAN,scan_orphan),scan_orphan,f4 is on 0 chains)
	$(call expect_fail,$(call STRUCTURE_SCAN,scan_gate_data),scan_gate_data,passes through gate_in_1 (AND2x2_ASAP7_75t_R))
	$(call expect_pass,$(call STRUCTURE_SCAN,scan_spare),scan_spare)
	$(call expect_fail,$(call STRUCTURE_SCAN,scan_spare_chained),scan_spare_chained,spare_00_flop is on 1 chains)
	$(call expect_pass,$(call STRUCTURE_RESET,reset_lane_reset),reset_good)
	$(call expect_fail,$(call STRUCTURE_RESET,reset_lane_unreset),reset_unreset,unknown: drain_valid)
	$(call expect_pass,$(call STRUCTURE_RESET,reset_lane_held) --registers held=0,reset_value_good)
	$(call expect_fail,$(call STRUCTURE_RESET,reset_lane_value) --registers held=0,reset_value_wrong,wrong: held = 1)
	@echo "structure cases: 27 passed, 0 failed"
