# ============================================================================
# ci.mk : continuous integration steps and their summary
# ============================================================================

CI_OUT := build/ci

# Steps in order: function, hand-made mutants, directed cases and proof,
# layout subset of the lane, early sign-off of both levels, and the
# project's own checks on their good and bad cases
CI_STEPS := ci-model ci-function-lane ci-function-cluster ci-mutants ci-directed \
            check-lane check-lane-cases equivalence-lane check-lane-floorplan \
            ci-early-lane ci-early-cluster structure-cases check-cases power-table-cases

.PHONY: ci ci-model ci-function-lane ci-function-cluster ci-mutants ci-directed ci-early-lane ci-early-cluster

# Every step runs, each one's log is kept, and the last line counts them
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -40 $(CI_OUT)/$$step.log; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model
ci-model:
	python3 -m pytest -q model

# Bench, coverage and mutants on the RTL, at each level
ci-function-lane:
	signoff run signoff/vdec_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_lane

ci-function-cluster:
	signoff run signoff/vdec_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_cluster

# Hand-made mutants of chosen RTL lines (tests/cases/mutants), each killed
# by the bench or listed as equivalent; a list that calls an equivalent
# mutant killed must fail
ci-mutants:
	python3 tests/cases/mutants/run_mutants.py --work $(CI_OUT)/mutants
	! python3 tests/cases/mutants/run_mutants.py --list tests/cases/mutants/stalls_planted.txt \
	    --work $(CI_OUT)/mutants_planted > $(CI_OUT)/mutants_planted.log 2>&1
	grep -q 'run_mutants: FAIL: 1 of 1 mutants not as listed: bit0_dropped' $(CI_OUT)/mutants_planted.log

# Drain engine mutants on directed cases (tests/cases/directed), the
# equivalent one also by proof; a list that calls it killed must fail
ci-directed:
	python3 tests/cases/directed/run_directed.py --work $(CI_OUT)/directed
	! python3 tests/cases/directed/run_directed.py --list tests/cases/directed/planted.txt \
	    --work $(CI_OUT)/directed_planted > $(CI_OUT)/directed_planted.log 2>&1
	grep -q 'run_directed: FAIL: 1 of 1 mutants not as listed: pad_position_5_stuck0' $(CI_OUT)/directed_planted.log
	$(MAKE) --no-print-directory proof-drain-pad-mutant proof-drain-pad-mutant-cases PROOFS=$(CI_OUT)/proofs

# Constraints and taps before routing
ci-early-lane: $(LANE_WORK)/vdec_lane.placed.def
	signoff run signoff/vdec_lane.toml --early $< --out $(CI_OUT)/early_lane

ci-early-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/vdec_cluster.toml --early $< --out $(CI_OUT)/early_cluster
