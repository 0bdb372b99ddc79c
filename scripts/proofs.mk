# ============================================================================
# proofs.mk : proofs of equivalent mutants
# ============================================================================

PROOFS        ?= build/proofs
PROOF_CASES   := tests/cases/proofs
PROOF_CPUS    ?= $(or $(CPUS),0)
PROOF_SECONDS ?= 600

.PHONY: proof-compaction-mutant proof-compaction-mutant-cases proof-drain-pad-mutant proof-drain-pad-mutant-cases

# ----------------------------------------------------------------------------
# Bit 71 of coarse[3] after the step-2 select
# ----------------------------------------------------------------------------
# Each form of the mutant, stuck at 0, stuck at 1 and inverted, against the
# RTL. PROOF_SECONDS bounds each of the checker's two tasks, and a task that
# runs out of time fails the proof.
PROOF_MUTANT := $(PROOFS)/compaction_mutant

proof-compaction-mutant:
	taskset -c $(PROOF_CPUS) python3 $(PROOF_CASES)/prove_mutant.py --slot 3 --step 2 --bit 71 \
	    --forms stuck0,stuck1,inverted --seconds $(PROOF_SECONDS) --work $(PROOF_MUTANT)

# ----------------------------------------------------------------------------
# Variants that must fail
# ----------------------------------------------------------------------------
PROOF_MUTANT_CASES := $(PROOFS)/compaction_mutant_cases

# $(call proof_fails,name,options,message)
define proof_fails
	@taskset -c $(PROOF_CPUS) python3 $(PROOF_CASES)/prove_mutant.py $(2) --work $(PROOF_MUTANT_CASES)/$(1) \
	    > $(PROOF_MUTANT_CASES)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(3)" $(PROOF_MUTANT_CASES)/$(1).log; then echo "case $(1): fails as it must"; \
	    else echo "case $(1): exit $$status, expected 1 with '$(3)'"; cat $(PROOF_MUTANT_CASES)/$(1).log; exit 1; fi
endef

proof-compaction-mutant-cases:
	rm -rf $(PROOF_MUTANT_CASES) && mkdir -p $(PROOF_MUTANT_CASES)
	grep -v 'slot_3_start:' $(PROOF_CASES)/compaction_miter.sv > $(PROOF_MUTANT_CASES)/miter_without_start.sv
	$(call proof_fails,slot_0,--slot 0 --step 2 --bit 71 --forms inverted,FAIL coarse\[0\] bit 71 .*outputs differ)
	$(call proof_fails,slot_3_bit_64,--slot 3 --step 3 --bit 64 --forms stuck1,FAIL coarse\[3\] bit 64 .*outputs differ)
	$(call proof_fails,without_start,--forms inverted --harness $(PROOF_MUTANT_CASES)/miter_without_start.sv,not proved. the induction fails)
	$(call proof_fails,short_budget,--forms inverted --seconds 2,no answer within 2 s)
	@echo "proof-compaction-mutant-cases: every variant that is not equivalent or not proved fails"

# ----------------------------------------------------------------------------
# head_pad stuck at 0 in the upper-value select of slot 0, position 5
# ----------------------------------------------------------------------------
# The drain engine against its mutant, with every input free. A task that
# runs out of PROOF_SECONDS fails the proof.
PROOF_DRAIN       := $(PROOFS)/drain_pad
PROOF_DRAIN_CASES := $(PROOFS)/drain_pad_cases
DRAIN_PROVER      := $(PROOF_CASES)/drain_pad/prove_drain.py

proof-drain-pad-mutant:
	taskset -c $(PROOF_CPUS) python3 $(DRAIN_PROVER) --slot 0 --position 5 --forms stuck0 \
	    --seconds $(PROOF_SECONDS) --work $(PROOF_DRAIN)

# $(call drain_proof_fails,name,options,message)
define drain_proof_fails
	@taskset -c $(PROOF_CPUS) python3 $(DRAIN_PROVER) $(2) --work $(PROOF_DRAIN_CASES)/$(1) \
	    > $(PROOF_DRAIN_CASES)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$(3)" $(PROOF_DRAIN_CASES)/$(1).log; then echo "case $(1): fails as it must"; \
	    else echo "case $(1): exit $$status, expected 1 with '$(3)'"; cat $(PROOF_DRAIN_CASES)/$(1).log; exit 1; fi
endef

proof-drain-pad-mutant-cases:
	rm -rf $(PROOF_DRAIN_CASES) && mkdir -p $(PROOF_DRAIN_CASES)
	grep -v 'value_5_place:' $(PROOF_CASES)/drain_pad/drain_miter.sv > $(PROOF_DRAIN_CASES)/miter_without_place.sv
	$(call drain_proof_fails,position_0,--slot 0 --position 0 --forms stuck0,FAIL slot 0 position 0.*outputs differ. same_value_0)
	$(call drain_proof_fails,stuck1,--slot 0 --position 5 --forms stuck1,FAIL slot 0 position 5.*outputs differ. same_value_5)
	$(call drain_proof_fails,without_place,--forms stuck0 --harness $(PROOF_DRAIN_CASES)/miter_without_place.sv,not proved. the induction fails at same_value_5)
	$(call drain_proof_fails,short_budget,--forms stuck0 --seconds 2,no answer within 2 s)
	@echo "proof-drain-pad-mutant-cases: every variant that is not equivalent or not proved fails"
