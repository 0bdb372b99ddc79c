# ============================================================================
# Makefile : review cases of the release 1.2.1 mapping
# ============================================================================

ROOT   := $(abspath ../../../..)
HERE   := $(ROOT)/tests/cases/eco/review
WORK   ?= $(ROOT)/build/eco_review
MAP    ?= $(ROOT)/eco/stalls_hold.map
CPUS   ?= 11
BASE   := $(ROOT)/build/cluster/results/asap7/vdec_cluster/base
NET    := $(BASE)/6_final.v
DEF    := $(BASE)/6_final.def
PATCH  := $(ROOT)/eco/stalls_hold.patch
RUN    := taskset -c $(CPUS)

.PHONY: all sim formal structure timing bad claim sources
all: sim formal structure timing bad claim

# ----------------------------------------------------------------------------
# Counters of both RTL releases, and the routed cone with a mapping
# ----------------------------------------------------------------------------
sources:
	rm -rf $(WORK)/src && mkdir -p $(WORK)/src
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(WORK)/src/
	patch -p1 -s -d $(WORK)/src < $(PATCH)
	python3 $(HERE)/rtl_counter.py $(WORK)/src/rtl/vdec_config_copy.sv --module counter_rtl --out $(WORK)/counter_121.sv
	python3 $(HERE)/rtl_counter.py $(ROOT)/rtl/vdec_config_copy.sv --module counter_rtl --out $(WORK)/counter_12.sv

# $(call cone,name,map or empty)
cone = $(RUN) python3 $(HERE)/cone_model.py --netlist $(NET) $(if $(2),--map $(2)) --module counter_cone --out $(WORK)/$(1)/counter_cone.sv

# Simulation from reset, through 65,535 and held
# $(call simulate,name,rtl,defines)
simulate = printf '%s\n' $(3) $(WORK)/$(2) $(WORK)/$(1)/counter_cone.sv $(HERE)/counter_tb.sv > $(WORK)/$(1)/sim.f; \
	$(RUN) $(ROOT)/tools/simulate.sh counter_tb $(WORK)/$(1)/sim.f $(WORK)/$(1)/sim.log; status=$$?; \
	grep -m2 'ERROR' $(WORK)/$(1)/sim.log; grep -m1 'cycles compared' $(WORK)/$(1)/sim.log; exit $$status

# Next state from any common state, reachable or not
# $(call prove,name,rtl)
prove = mkdir -p $(WORK)/$(1)/formal && cp $(WORK)/$(2) $(WORK)/$(1)/formal/counter_rtl.sv && \
	cp $(WORK)/$(1)/counter_cone.sv $(HERE)/counter_equal.sv $(HERE)/counter_equal.sby $(WORK)/$(1)/formal/ && \
	cd $(WORK)/$(1)/formal && TMPDIR=/tmp $(RUN) sby -f counter_equal.sby > sby.log 2>&1; status=$$?; \
	grep -m1 'DONE' $(WORK)/$(1)/formal/sby.log; grep -m1 'failed assertion' $(WORK)/$(1)/formal/sby.log; exit $$status

check = $(RUN) python3 $(HERE)/map_check.py --netlist $(NET) --layout $(DEF) --map $(1) --signoff $(ROOT)/signoff/vdec_cluster_eco.toml

# $(call time_map,name,map,corner)
time_map = REVIEW_ROOT=$(ROOT) REVIEW_BASE=$(BASE) REVIEW_MAP=$(2) REVIEW_OUT=$(WORK)/$(1)/timing_$(3).txt \
	REVIEW_CORNER=$(3) TIMING_THREADS=1 $(RUN) $(ROOT)/tools/timing_shell.sh $(HERE)/eco_timing.tcl $(WORK)/$(1)/timing_$(3).log; \
	status=$$?; head -6 $(WORK)/$(1)/timing_$(3).txt; tail -1 $(WORK)/$(1)/timing_$(3).txt; exit $$status

# ----------------------------------------------------------------------------
# The mapping under review
# ----------------------------------------------------------------------------
sim: sources
	mkdir -p $(WORK)/map
	$(call cone,map,$(MAP))
	$(call simulate,map,counter_121.sv)

formal: sim
	$(call prove,map,counter_121.sv)

structure:
	$(call check,$(MAP))

timing:
	mkdir -p $(WORK)/map
	$(call time_map,map,$(MAP),SS)
	$(call time_map,map,$(MAP),FF)

# ----------------------------------------------------------------------------
# Cases that must fail, and the 1.2 cone that must pass
# ----------------------------------------------------------------------------
expect_fail = if ( $(1) ) > $(WORK)/$(2).log 2>&1; then cat $(WORK)/$(2).log; echo "case $(2) should fail"; exit 1; fi; \
	grep -q '$(3)' $(WORK)/$(2).log || { cat $(WORK)/$(2).log; echo "case $(2) failed without: $(3)"; exit 1; }; \
	echo "case $(2): fails as it should ($(3))"
expect_pass = ( $(1) ) > $(WORK)/$(2).log 2>&1 || { cat $(WORK)/$(2).log; echo "case $(2) should pass"; exit 1; }; \
	echo "case $(2): passes"

bad: sources
	mkdir -p $(WORK)/base $(WORK)/wraps $(WORK)/tied $(WORK)/unreachable $(WORK)/unloaded
	$(call cone,base,)
	$(call expect_pass,$(call simulate,base,counter_12.sv,+define+WRAP),base_sim_12)
	$(call expect_pass,$(call prove,base,counter_12.sv),base_formal_12)
	$(call expect_fail,$(call simulate,base,counter_121.sv),base_sim_121,cone stalls 0000$(comma) expected ffff)
	$(call cone,wraps,$(HERE)/maps/bad_low_byte_wraps.map)
	$(call expect_fail,$(call simulate,wraps,counter_121.sv),wraps_sim,cone stalls ff00$(comma) expected ffff)
	$(call expect_fail,$(call prove,wraps,counter_121.sv),wraps_formal,failed assertion)
	$(call cone,tied,$(HERE)/maps/bad_tied_input.map)
	$(call expect_fail,$(call simulate,tied,counter_121.sv),tied_sim,cone stalls ff00$(comma) expected ffff)
	$(call expect_fail,$(call check,$(HERE)/maps/bad_tied_input.map),tied_structure,spare_38_aoi21/A2 is left on the tie net)
	$(call expect_fail,$(call check,$(HERE)/maps/bad_unloaded_output.map),unloaded_structure,spare_39_inv0/Y drives nothing)
	$(call cone,unreachable,$(HERE)/maps/bad_unreachable.map)
	$(call expect_pass,$(call simulate,unreachable,counter_121.sv),unreachable_sim)
	$(call expect_fail,$(call prove,unreachable,counter_121.sv),unreachable_formal,failed assertion)
	mkdir -p $(WORK)/far
	$(call expect_fail,$(call time_map,far,$(HERE)/maps/far_groups.map,SS),far_timing_ss,worst forecast -)
	$(call expect_fail,$(call check,$(HERE)/maps/far_groups.map),far_structure,above the nets_rerouted bound of)
	$(call expect_fail,REVIEW_BASE=$(BASE) TIMING_THREADS=1 $(RUN) $(ROOT)/tools/timing_shell.sh $(HERE)/dont_touch.tcl $(WORK)/dont_touch_tool.log; status=$$?; cat $(WORK)/dont_touch_tool.log; exit $$status,dont_touch,ODB-0370)

# A full count of the patched RTL reloads itself in every state, as its
# comment says: fails, and holds only in the states that reset reaches
claim: sources
	rm -rf $(WORK)/claim && mkdir -p $(WORK)/claim
	cp $(WORK)/counter_121.sv $(WORK)/claim/counter_rtl.sv
	cp $(HERE)/counter_claim.sv $(HERE)/counter_claim.sby $(WORK)/claim/
	cd $(WORK)/claim && TMPDIR=/tmp $(RUN) sby -f counter_claim.sby > sby.log 2>&1; \
	    grep 'DONE' sby.log; grep 'failed assertion' sby.log; \
	    grep -q 'counter_claim_any. DONE (PASS' sby.log

comma := ,
