# ============================================================================
# checks.mk : power, SRAM-enable, flat-timing and clock checks
# ============================================================================

CHECKS         := build/checks
CHECKS_CASES   := tests/cases/checks
CHECKS_THREADS ?= 4
CHECKS_DESIGN  ?= designs/vdec_cluster.json
CHECKS_RUNS    := workload idle one_lane

export SIM_THREADS    := $(CHECKS_THREADS)
export TIMING_THREADS := $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Final netlists and extractions come from each level's sign-off run. With
# CHECKS_STAGE=early the synthesized netlists are checked instead, without
# wires and with ideal clocks, which gives early figures only. Each stage keeps
# its results in a folder of its own.
ifeq ($(CHECKS_STAGE),early)
CHECKS_TOP_NETLIST  ?= build/synth/vdec_cluster/vdec_cluster.v
CHECKS_LANE_NETLIST ?= build/synth/vdec_lane/vdec_lane.v
CHECKS_WIRES        := --no-parasitics
CHECKS_CLOCKS       := --ideal-clocks
else
CHECKS_TOP_NETLIST  ?= build/signoff/vdec_cluster/layout/final.v
CHECKS_LANE_NETLIST ?= build/signoff/vdec_lane/layout/final.v
CHECKS_TOP_SPEF     ?= build/signoff/vdec_cluster/parasitics
CHECKS_LANE_SPEF    ?= build/signoff/vdec_lane/parasitics
CHECKS_WIRES        := --top-parasitics $(CHECKS_TOP_SPEF) --lane-parasitics $(CHECKS_LANE_SPEF)
CHECKS_CLOCKS       :=
endif
CHECKS_NETLISTS := --top-netlist $(CHECKS_TOP_NETLIST) --lane-netlist $(CHECKS_LANE_NETLIST)
CHECKS_OUT      := $(CHECKS)/$(or $(CHECKS_STAGE),final)

.PHONY: checks check-activity check-power check-sram-enables check-flat-timing check-cases

# clock-pin-slew and clock-arrivals come last: release 1.4.2 misses the
# SRAM clock pins' planned leads and some planned windows (signoff/pending),
# and a make without -k stops at the first failing check
checks: check-power check-sram-enables check-flat-timing power-table check-views lane-enable-timing \
        clock-tree-diff clock-tree-diff-cases clock-pin-slew-cases clock-arrivals-cases \
        clock-pin-slew clock-arrivals

# ----------------------------------------------------------------------------
# Gate-level activity of the bench runs
# ----------------------------------------------------------------------------
# One run at a time, so that the simulator keeps to its thread count
.NOTPARALLEL: check-activity

check-activity: $(foreach run,$(CHECKS_RUNS),$(CHECKS_OUT)/activity/$(run).json)

$(CHECKS_OUT)/activity/%.json: $(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST) $(CHECKS_DESIGN) \
        $(wildcard tb/*.sv) scripts/activity.py
	python3 scripts/activity.py --run $* --design $(CHECKS_DESIGN) $(CHECKS_NETLISTS) --out $(CHECKS_OUT)/activity

# ----------------------------------------------------------------------------
# Power ratios and SRAM enables
# ----------------------------------------------------------------------------
check-power: check-activity
	python3 scripts/power_ratios.py --activity $(CHECKS_OUT)/activity $(CHECKS_WIRES) --out $(CHECKS_OUT)/power

check-sram-enables: $(CHECKS_OUT)/activity/idle.json $(CHECKS_OUT)/activity/one_lane.json
	python3 scripts/sram_enables.py --activity $(CHECKS_OUT)/activity --out $(CHECKS_OUT)/sram_enables

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
check-flat-timing:
	python3 scripts/flat_timing.py $(CHECKS_NETLISTS) $(CHECKS_WIRES) $(CHECKS_CLOCKS) --out $(CHECKS_OUT)/flat_timing

# ----------------------------------------------------------------------------
# Cases of the checks themselves
# ----------------------------------------------------------------------------
# Each check passes on the small cluster of tests/cases/checks and fails, with
# its own message, on each bad input.
CASES       := $(CHECKS)/cases
CASE_LANE   := --top-netlist $(CHECKS_CASES)/top.v --lane-netlist $(CHECKS_CASES)/lane.v
CASE_WINDOW := --window-ns 1000 9000 --period-ns 8.0
CASE_SDC    := $(CHECKS_CASES)/sdc/vdec_cluster.func.sdc

# $(call must_fail,name,command,message)
define must_fail
	@$(2) > $(CASES)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(3)" $(CASES)/$(1).log; then echo "case $(1): fails as it must"; \
	    else echo "case $(1): exit $$status, expected 1 with '$(3)'"; cat $(CASES)/$(1).log; exit 1; fi
endef

check-cases:
	rm -rf $(CASES) && mkdir -p $(CASES)
	python3 $(CHECKS_CASES)/make_activity.py --out $(CASES)/nets

	# Good inputs
	for run in $(CHECKS_RUNS); do \
	    python3 scripts/activity.py --run $$run --nets $(CASES)/nets/$$run.saif $(CASE_WINDOW) $(CASE_LANE) \
	        --out $(CASES)/good || exit 1; \
	    python3 scripts/activity.py --run $$run --nets $(CASES)/nets/$$run.saif $(CASE_WINDOW) $(CASE_LANE) \
	        --out $(CASES)/stray || exit 1; \
	done
	python3 scripts/activity.py --run idle --nets $(CASES)/nets/idle_stray.saif $(CASE_WINDOW) $(CASE_LANE) \
	    --out $(CASES)/stray
	python3 scripts/power_ratios.py --activity $(CASES)/good --no-parasitics --sdc $(CASE_SDC) --out $(CASES)/power
	python3 scripts/sram_enables.py --activity $(CASES)/good --out $(CASES)/sram_enables
	python3 scripts/flat_timing.py $(CASE_LANE) --no-parasitics --ideal-clocks \
	    --constraints $(CHECKS_CASES)/sdc --out $(CASES)/flat_timing
	python3 scripts/flat_timing.py --top-netlist $(CHECKS_CASES)/top_spare.v --lane-netlist $(CHECKS_CASES)/lane.v \
	    --no-parasitics --ideal-clocks --constraints $(CHECKS_CASES)/sdc --out $(CASES)/flat_spare

	# Bad inputs
	$(call must_fail,activity_garbled,python3 scripts/activity.py --run idle --nets $(CASES)/nets/idle.saif \
	    $(CASE_WINDOW) --top-netlist $(CHECKS_CASES)/top.v --lane-netlist $(CHECKS_CASES)/lane_garbled.v \
	    --out $(CASES)/garbled,FAIL .*lane_garbled.v: expected)
	$(call must_fail,activity_empty,python3 scripts/activity.py --run idle --nets $(CHECKS_CASES)/empty.saif \
	    $(CASE_WINDOW) $(CASE_LANE) --out $(CASES)/empty,FAIL .*is empty)
	$(call must_fail,activity_missing,python3 scripts/activity.py --run idle --nets $(CASES)/nets/idle.saif \
	    $(CASE_WINDOW) --top-netlist $(CASES)/none.v --lane-netlist $(CHECKS_CASES)/lane.v \
	    --out $(CASES)/missing,FAIL .*not found)
	$(call must_fail,power_stray,python3 scripts/power_ratios.py --activity $(CASES)/stray --no-parasitics \
	    --sdc $(CASE_SDC) --out $(CASES)/power_stray,FAIL idle_cells_ratio over target)
	$(call must_fail,power_unread,python3 scripts/power_ratios.py --activity $(CASES)/none --no-parasitics \
	    --sdc $(CASE_SDC) --out $(CASES)/power_unread,FAIL activity of the workload run not found)
	$(call must_fail,power_constraints,python3 scripts/power_ratios.py --activity $(CASES)/good --no-parasitics \
	    --out $(CASES)/power_constraints,FAIL workload: .*not found)
	$(call must_fail,sram_enables_stray,python3 scripts/sram_enables.py --activity $(CASES)/stray \
	    --out $(CASES)/sram_enables_stray,FAIL 9 faults)
	$(call must_fail,flat_unconstrained,python3 scripts/flat_timing.py $(CASE_LANE) --no-parasitics \
	    --ideal-clocks --constraints $(CHECKS_CASES)/sdc_unconstrained \
	    --out $(CASES)/flat_unconstrained,4 unconstrained endpoints)
	$(call must_fail,flat_tight,python3 scripts/flat_timing.py $(CASE_LANE) --no-parasitics \
	    --ideal-clocks --constraints $(CHECKS_CASES)/sdc_tight \
	    --out $(CASES)/flat_tight,negative slack between registers)
	$(call must_fail,flat_port_tight,python3 scripts/flat_timing.py $(CASE_LANE) --no-parasitics \
	    --ideal-clocks --constraints $(CHECKS_CASES)/sdc_port_tight \
	    --out $(CASES)/flat_port_tight,negative slack on port paths)
	$(call must_fail,flat_unclocked,python3 scripts/flat_timing.py --top-netlist $(CHECKS_CASES)/top_unclocked.v \
	    --lane-netlist $(CHECKS_CASES)/lane.v --no-parasitics --ideal-clocks --constraints $(CHECKS_CASES)/sdc \
	    --out $(CASES)/flat_unclocked,1 unclocked register pins)
	$(call must_fail,flat_wires,python3 scripts/flat_timing.py $(CASE_LANE) --top-parasitics $(CASES)/none \
	    --lane-parasitics $(CASES)/none --constraints $(CHECKS_CASES)/sdc \
	    --out $(CASES)/flat_wires,FAIL expected one SS SPEF)
	@echo "check-cases: every good input passes and every bad input fails"

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
# Each run's power by level and group, on the activity of check-power
POWER_TABLE_CASES := $(CHECKS)/power_table_cases

.PHONY: power-table power-table-cases

power-table: check-activity
	python3 scripts/power_table.py --activity $(CHECKS_OUT)/activity $(CHECKS_WIRES) --out $(CHECKS_OUT)/power_table

# $(call power_table_fails,name,activity,sdc,message)
define power_table_fails
	@python3 scripts/power_table.py --activity $(2) --no-parasitics --sdc $(3) \
	    --out $(POWER_TABLE_CASES)/$(1) > $(POWER_TABLE_CASES)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(4)" $(POWER_TABLE_CASES)/$(1).log; then echo "case $(1): fails as it must"; \
	    else echo "case $(1): exit $$status, expected 1 with '$(4)'"; cat $(POWER_TABLE_CASES)/$(1).log; exit 1; fi
endef

# The table passes on the small cluster of tests/cases/checks and fails on a
# missing run, missing constraints and an SRAM with no power figure
power-table-cases:
	rm -rf $(POWER_TABLE_CASES) && mkdir -p $(POWER_TABLE_CASES)/no_figure
	python3 $(CHECKS_CASES)/make_activity.py --out $(POWER_TABLE_CASES)/nets
	for run in $(CHECKS_RUNS); do \
	    python3 scripts/activity.py --run $$run --nets $(POWER_TABLE_CASES)/nets/$$run.saif $(CASE_WINDOW) $(CASE_LANE) \
	        --out $(POWER_TABLE_CASES)/good || exit 1; \
	done
	python3 scripts/power_table.py --activity $(POWER_TABLE_CASES)/good --no-parasitics --sdc $(CASE_SDC) \
	    --out $(POWER_TABLE_CASES)/table

	cp $(POWER_TABLE_CASES)/good/*.json $(POWER_TABLE_CASES)/no_figure/
	sed -i 's/"fakeram_256x64"/"fakeram_512x64"/' $(POWER_TABLE_CASES)/no_figure/workload.json
	$(call power_table_fails,no_run,$(POWER_TABLE_CASES)/nets,$(CASE_SDC),FAIL activity of the workload run not found)
	$(call power_table_fails,no_constraints,$(POWER_TABLE_CASES)/good,$(POWER_TABLE_CASES)/none.sdc,FAIL constraints .* not found)
	$(call power_table_fails,no_figure,$(POWER_TABLE_CASES)/no_figure,$(CASE_SDC),FAIL no SRAM figure for fakeram_512x64)
	@echo "power-table-cases: the good input passes and every bad input fails"

# ----------------------------------------------------------------------------
# Hand-off models and lane-enable timing
# ----------------------------------------------------------------------------
# Each level's timing model against its routed netlist at every corner, and
# the lane-enable paths of the signed-off top
.PHONY: check-views lane-enable-timing

CHECKS_TOP_SIGNOFF ?= build/signoff/vdec_cluster

check-views: handoff
	for corner in SS TT FF; do \
	    python3 scripts/model_timing.py --top vdec_cluster --corner $$corner \
	        --signoff-parasitics $(CHECKS_TOP_SIGNOFF)/parasitics \
	        --out $(CHECKS_OUT)/model_timing/vdec_cluster || exit 1; \
	    python3 scripts/model_timing.py --top vdec_lane --corner $$corner \
	        --signoff-parasitics build/signoff/vdec_lane/parasitics \
	        --out $(CHECKS_OUT)/model_timing/vdec_lane || exit 1; \
	done

lane-enable-timing:
	python3 scripts/lane_enable_timing.py --top-layout $(CHECKS_TOP_SIGNOFF)/layout/final.def \
	    --top-parasitics $(CHECKS_TOP_SIGNOFF)/parasitics --out $(CHECKS_OUT)/lane_enable

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Slew at TT of every pin that clk or ring_clk reaches in the functional
# mode, on both routed levels. The flow's final databases and their SPEF are
# read rather than the sign-off run's outputs, so that the check runs as soon
# as a level is routed, on the database and extraction that the flow's final
# timing reports read. Both levels are run before the result is given.
CLOCK_SLEW       ?= $(CHECKS)/clock_pin_slew
CLOCK_SLEW_CASES ?= $(CHECKS)/clock_pin_slew_cases
CLOCK_SLEW_LANE  ?= build/lane/results/asap7/vdec_lane/base
CLOCK_SLEW_TOP   ?= build/cluster/results/asap7/vdec_cluster/base
CLOCK_SLEW_VIEWS ?= build/lane/views

.PHONY: clock-pin-slew clock-pin-slew-cases

clock-pin-slew: $(CLOCK_SLEW_LANE)/6_final.odb $(CLOCK_SLEW_TOP)/6_final.odb $(CLOCK_SLEW_VIEWS)/vdec_lane_tt.lib
	status=0; \
	python3 scripts/clock_pin_slew.py --level lane --database $(CLOCK_SLEW_LANE)/6_final.odb \
	    --parasitics $(CLOCK_SLEW_LANE)/6_final.spef --out $(CLOCK_SLEW) || status=1; \
	python3 scripts/clock_pin_slew.py --level top --database $(CLOCK_SLEW_TOP)/6_final.odb \
	    --parasitics $(CLOCK_SLEW_TOP)/6_final.spef --lane-views $(CLOCK_SLEW_VIEWS) --out $(CLOCK_SLEW) || status=1; \
	exit $$status

# $(call clock_slew_fails,name,command,message)
define clock_slew_fails
	@$(2) --out $(CLOCK_SLEW_CASES)/$(1) > $(CLOCK_SLEW_CASES)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(3)" $(CLOCK_SLEW_CASES)/$(1).log; then echo "case $(1): fails as it must"; \
	    else echo "case $(1): exit $$status, expected 1 with '$(3)'"; cat $(CLOCK_SLEW_CASES)/$(1).log; exit 1; fi
endef

# The check must fail on the routed lane with its busiest clock buffer
# swapped to the smallest one, with the worst pin behind that buffer. It
# must also fail on a missing database, a missing corner library, a missing
# lane view and a clock that reaches no pin.
CLOCK_SLEW_CASE := python3 scripts/clock_pin_slew.py --level lane --parasitics $(CLOCK_SLEW_LANE)/6_final.spef

clock-pin-slew-cases: $(CLOCK_SLEW_LANE)/6_final.odb
	rm -rf $(CLOCK_SLEW_CASES) && mkdir -p $(CLOCK_SLEW_CASES)
	CASE_DATABASE=$(CLOCK_SLEW_LANE)/6_final.odb CASE_OUT=$(CLOCK_SLEW_CASES)/weak_buffer.odb \
	    tools/timing_shell.sh tests/cases/checks/weak_clock_buffer.tcl $(CLOCK_SLEW_CASES)/weak_buffer_made.log
	grep 'CASE_BUFFER' $(CLOCK_SLEW_CASES)/weak_buffer_made.log
	grep -q 'CASE DONE' $(CLOCK_SLEW_CASES)/weak_buffer_made.log
	echo 'create_clock -name clk -period 888' > $(CLOCK_SLEW_CASES)/virtual_clock.sdc

	$(call clock_slew_fails,weak_buffer,$(CLOCK_SLEW_CASE) \
	    --database $(CLOCK_SLEW_CASES)/weak_buffer.odb,clock pins over 60.0 ps at TT$(comma) worst .* (BUFx2_ASAP7_75t_R))
	grep -q "behind $$(sed -n 's/^CASE_BUFFER \([^ ]*\) .*/\1/p' $(CLOCK_SLEW_CASES)/weak_buffer_made.log)/Y" \
	    $(CLOCK_SLEW_CASES)/weak_buffer.log
	$(call clock_slew_fails,missing,$(CLOCK_SLEW_CASE) \
	    --database $(CLOCK_SLEW_CASES)/none.odb,FAIL lane: database .*none.odb not found)
	$(call clock_slew_fails,library,FLOW_HOME=$(CLOCK_SLEW_CASES)/no_kit $(CLOCK_SLEW_CASE) \
	    --database $(CLOCK_SLEW_LANE)/6_final.odb,FAIL lane: no TT library of AO RVT)
	$(call clock_slew_fails,view,python3 scripts/clock_pin_slew.py --level top \
	    --lane-views $(CLOCK_SLEW_CASES),FAIL top: lane timing view .*vdec_lane_tt.lib not found)
	$(call clock_slew_fails,no_clock,$(CLOCK_SLEW_CASE) --database $(CLOCK_SLEW_LANE)/6_final.odb \
	    --constraints $(CLOCK_SLEW_CASES)/virtual_clock.sdc,FAIL lane: no pin of clock clk)
	@echo "clock-pin-slew-cases: every bad input fails"

# $(call clock_case_fails,folder,name,command,message)
define clock_case_fails
	@$(3) --out $(1)/$(2) > $(1)/$(2).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(4)" $(1)/$(2).log; then echo "case $(2): fails as it must"; \
	    else echo "case $(2): exit $$status, expected 1 with '$(4)'"; cat $(1)/$(2).log; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrival of the clocks at every clock sink of both routed levels, grouped by
# unit, at SS and FF, on the flow's final databases and their SPEF. A plan of
# arrival windows for the groups can be given to each level. Without one the
# groups are reported and only the sinks are judged.
CLOCK_ARRIVALS           ?= $(CHECKS)/clock_arrivals
CLOCK_ARRIVALS_CASES     ?= $(CHECKS)/clock_arrivals_cases
CLOCK_ARRIVALS_LANE      ?= build/lane/results/asap7/vdec_lane/base
CLOCK_ARRIVALS_TOP       ?= build/cluster/results/asap7/vdec_cluster/base
CLOCK_ARRIVALS_VIEWS     ?= build/lane/views
CLOCK_ARRIVALS_PLAN_LANE ?= flow/lane/clock_plan.txt
CLOCK_ARRIVALS_PLAN_TOP  ?= flow/cluster/clock_plan.txt

.PHONY: clock-arrivals clock-arrivals-cases

clock-arrivals: $(CLOCK_ARRIVALS_LANE)/6_final.odb $(CLOCK_ARRIVALS_TOP)/6_final.odb \
        $(CLOCK_ARRIVALS_VIEWS)/vdec_lane_ss.lib $(CLOCK_ARRIVALS_VIEWS)/vdec_lane_ff.lib
	status=0; \
	python3 scripts/clock_arrivals.py --level lane --database $(CLOCK_ARRIVALS_LANE)/6_final.odb \
	    --parasitics $(CLOCK_ARRIVALS_LANE)/6_final.spef \
	    $(if $(CLOCK_ARRIVALS_PLAN_LANE),--plan $(CLOCK_ARRIVALS_PLAN_LANE)) --out $(CLOCK_ARRIVALS) || status=1; \
	python3 scripts/clock_arrivals.py --level top --database $(CLOCK_ARRIVALS_TOP)/6_final.odb \
	    --parasitics $(CLOCK_ARRIVALS_TOP)/6_final.spef --lane-views $(CLOCK_ARRIVALS_VIEWS) \
	    $(if $(CLOCK_ARRIVALS_PLAN_TOP),--plan $(CLOCK_ARRIVALS_PLAN_TOP)) --out $(CLOCK_ARRIVALS) || status=1; \
	exit $$status

# The check passes on the routed lane within one-period windows and leads.
# It must fail on the routed top with drain 1's clock gate taken off its
# clock net, on a window that a group leaves, on a lead that the SRAM pins
# miss, on a plan naming a group the level does not have, in a window or as
# a lead's writers, on a missing SPEF, on a missing FF view of the lane, and on the
# lane read as the top, whose sinks fit no group of the top.
CLOCK_ARRIVALS_LANE_CASE := python3 scripts/clock_arrivals.py --level lane \
    --database $(CLOCK_ARRIVALS_LANE)/6_final.odb --parasitics $(CLOCK_ARRIVALS_LANE)/6_final.spef

clock-arrivals-cases: $(CLOCK_ARRIVALS_LANE)/6_final.odb $(CLOCK_ARRIVALS_TOP)/6_final.odb \
        $(CLOCK_ARRIVALS_VIEWS)/vdec_lane_ss.lib $(CLOCK_ARRIVALS_VIEWS)/vdec_lane_ff.lib
	rm -rf $(CLOCK_ARRIVALS_CASES) && mkdir -p $(CLOCK_ARRIVALS_CASES)/views_ss
	CASE_LANE=1 CASE_DATABASE=$(CLOCK_ARRIVALS_TOP)/6_final.odb CASE_OUT=$(CLOCK_ARRIVALS_CASES)/open_gate.odb \
	    tools/timing_shell.sh $(CHECKS_CASES)/open_gate_clock.tcl $(CLOCK_ARRIVALS_CASES)/open_gate_made.log
	grep 'CASE_GATE' $(CLOCK_ARRIVALS_CASES)/open_gate_made.log
	grep -q 'CASE DONE' $(CLOCK_ARRIVALS_CASES)/open_gate_made.log
	ln -s $(abspath $(CLOCK_ARRIVALS_VIEWS))/vdec_lane_ss.lib $(CLOCK_ARRIVALS_CASES)/views_ss/

	$(CLOCK_ARRIVALS_LANE_CASE) --plan $(CHECKS_CASES)/clock_plan_wide.txt --out $(CLOCK_ARRIVALS_CASES)/good

	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),open_gate,python3 scripts/clock_arrivals.py --level top \
	    --database $(CLOCK_ARRIVALS_CASES)/open_gate.odb --parasitics $(CLOCK_ARRIVALS_TOP)/6_final.spef \
	    --lane-views $(CLOCK_ARRIVALS_VIEWS),no clock arrival.* on no net$(comma) first g_lane.1..u_drain.u_gate.u_icg/CLK)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),narrow_plan,$(CLOCK_ARRIVALS_LANE_CASE) \
	    --plan $(CHECKS_CASES)/clock_plan_narrow.txt,FAIL lane: SS: group compaction leaves its window)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),unknown_group,$(CLOCK_ARRIVALS_LANE_CASE) \
	    --plan $(CHECKS_CASES)/clock_plan_unknown.txt,FAIL lane: .*no group drain0 at the lane level)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),short_lead,$(CLOCK_ARRIVALS_LANE_CASE) \
	    --plan $(CHECKS_CASES)/clock_plan_lead.txt,FAIL lane: FF: the latest pin of group sram_pins comes .* planned at least 200.0 ps ahead)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),unknown_writers,$(CLOCK_ARRIVALS_LANE_CASE) \
	    --plan $(CHECKS_CASES)/clock_plan_lead_unknown.txt,FAIL lane: .*no group bank_write_stage at the lane level)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),no_spef,python3 scripts/clock_arrivals.py --level lane \
	    --database $(CLOCK_ARRIVALS_LANE)/6_final.odb \
	    --parasitics $(CLOCK_ARRIVALS_CASES)/none.spef,FAIL lane: parasitics .*none.spef not found)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),no_ff_view,python3 scripts/clock_arrivals.py --level top \
	    --database $(CLOCK_ARRIVALS_TOP)/6_final.odb \
	    --lane-views $(CLOCK_ARRIVALS_CASES)/views_ss,FAIL top: lane timing view .*vdec_lane_ff.lib not found)
	$(call clock_case_fails,$(CLOCK_ARRIVALS_CASES),wrong_level,python3 scripts/clock_arrivals.py --level top \
	    --database $(CLOCK_ARRIVALS_LANE)/6_final.odb --constraints constraints/vdec_lane.func.sdc \
	    --lane-views $(CLOCK_ARRIVALS_VIEWS),FAIL top: SS: group lane_clk has no sinks)
	grep -q "FAIL top: SS: .* clock sinks in no group, first u_" $(CLOCK_ARRIVALS_CASES)/wrong_level.log
	@echo "clock-arrivals-cases: the good input passes and every bad input fails"

# ----------------------------------------------------------------------------
# Clock tree against the tree stage
# ----------------------------------------------------------------------------
# The clock cells of each final database against those of its tree stage:
# any cell added, removed, moved or reconnected after the tree was built
# fails, and so does a resize unless the cell is in the level's list.
CLOCK_TREE            ?= $(CHECKS)/clock_tree
CLOCK_TREE_CASES      ?= $(CHECKS)/clock_tree_cases
CLOCK_TREE_LANE_CTS   ?= build/lane/results/asap7/vdec_lane/base/4_cts.odb
CLOCK_TREE_LANE_FINAL ?= build/lane/results/asap7/vdec_lane/base/6_final.odb
CLOCK_TREE_TOP_CTS    ?= build/cluster/results/asap7/vdec_cluster/base/4_cts.odb
CLOCK_TREE_TOP_FINAL  ?= build/cluster/results/asap7/vdec_cluster/base/6_final.odb
CLOCK_TREE_ALLOW_LANE ?=
CLOCK_TREE_ALLOW_TOP  ?=

.PHONY: clock-tree-diff clock-tree-diff-cases

clock-tree-diff: $(CLOCK_TREE_LANE_CTS) $(CLOCK_TREE_LANE_FINAL) $(CLOCK_TREE_TOP_CTS) $(CLOCK_TREE_TOP_FINAL)
	status=0; \
	python3 scripts/clock_tree_diff.py --level lane --tree-stage $(CLOCK_TREE_LANE_CTS) \
	    --final $(CLOCK_TREE_LANE_FINAL) $(if $(CLOCK_TREE_ALLOW_LANE),--allow-resized $(CLOCK_TREE_ALLOW_LANE)) \
	    --out $(CLOCK_TREE) || status=1; \
	python3 scripts/clock_tree_diff.py --level top --tree-stage $(CLOCK_TREE_TOP_CTS) \
	    --final $(CLOCK_TREE_TOP_FINAL) $(if $(CLOCK_TREE_ALLOW_TOP),--allow-resized $(CLOCK_TREE_ALLOW_TOP)) \
	    --out $(CLOCK_TREE) || status=1; \
	exit $$status

# The check passes on the lane's tree stage against itself and on a copy of
# the lane's final database with its busiest clock buffer resized and listed.
# It must fail on copies with a buffer put ahead of a clock gate, with that
# clock buffer moved 2 um, and resized but not listed, and on a missing
# database.
CLOCK_TREE_CASE := python3 scripts/clock_tree_diff.py --level lane --tree-stage $(CLOCK_TREE_LANE_FINAL)

clock-tree-diff-cases: $(CLOCK_TREE_LANE_CTS) $(CLOCK_TREE_LANE_FINAL)
	rm -rf $(CLOCK_TREE_CASES) && mkdir -p $(CLOCK_TREE_CASES)
	for edit in insert move resize; do \
	    CASE_EDIT=$$edit CASE_DATABASE=$(CLOCK_TREE_LANE_FINAL) CASE_OUT=$(CLOCK_TREE_CASES)/$$edit.odb \
	        tools/timing_shell.sh $(CHECKS_CASES)/clock_tree_edit.tcl $(CLOCK_TREE_CASES)/$${edit}_made.log; \
	    grep 'CASE_CELL' $(CLOCK_TREE_CASES)/$${edit}_made.log || exit 1; \
	    grep -q 'CASE DONE' $(CLOCK_TREE_CASES)/$${edit}_made.log || exit 1; \
	done
	(echo '# clock buffer resized by the case'; \
	    sed -n 's/^CASE_CELL \([^ ]*\) .*/\1/p' $(CLOCK_TREE_CASES)/resize_made.log) > $(CLOCK_TREE_CASES)/allowed.txt
	sed -n 's/^CASE_CELL \([^ ]*\) .*/\1/p' $(CLOCK_TREE_CASES)/move_made.log > $(CLOCK_TREE_CASES)/moved.txt

	python3 scripts/clock_tree_diff.py --level lane --tree-stage $(CLOCK_TREE_LANE_CTS) \
	    --final $(CLOCK_TREE_LANE_CTS) --out $(CLOCK_TREE_CASES)/unchanged
	$(CLOCK_TREE_CASE) --final $(CLOCK_TREE_CASES)/resize.odb --allow-resized $(CLOCK_TREE_CASES)/allowed.txt \
	    --out $(CLOCK_TREE_CASES)/resize_allowed

	$(call clock_case_fails,$(CLOCK_TREE_CASES),inserted,$(CLOCK_TREE_CASE) \
	    --final $(CLOCK_TREE_CASES)/insert.odb,FAIL lane: 1 clock cell added$(comma) first case_clock_buffer)
	grep -q "FAIL lane: 2 clock cells reconnected" $(CLOCK_TREE_CASES)/inserted.log
	$(call clock_case_fails,$(CLOCK_TREE_CASES),moved,$(CLOCK_TREE_CASE) \
	    --final $(CLOCK_TREE_CASES)/move.odb,FAIL lane: 1 clock cell moved$(comma) first $$(cat $(CLOCK_TREE_CASES)/moved.txt))
	$(call clock_case_fails,$(CLOCK_TREE_CASES),resized,$(CLOCK_TREE_CASE) \
	    --final $(CLOCK_TREE_CASES)/resize.odb,FAIL lane: 1 clock cell resized and not allowed)
	$(call clock_case_fails,$(CLOCK_TREE_CASES),missing,$(CLOCK_TREE_CASE) \
	    --final $(CLOCK_TREE_CASES)/none.odb,FAIL lane: final database .*none.odb not found)
	@echo "clock-tree-diff-cases: the good inputs pass and every bad input fails"
