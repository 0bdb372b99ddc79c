# ============================================================================
# ci.mk : continuous integration steps and their summary
# ============================================================================

CI_OUT := build/ci

# Steps in order: function, the release 1.2.1 patch, layout subset of the lane, early sign-off of both levels, and the
# project's own checks on their good and bad cases
CI_STEPS := ci-model ci-function-lane ci-function-cluster ci-eco \
            check-lane check-lane-cases equivalence-lane check-lane-floorplan \
            ci-early-lane ci-early-cluster structure-cases check-cases power-table-cases mask-cases

.PHONY: ci ci-model ci-function-lane ci-function-cluster ci-eco ci-early-lane ci-early-cluster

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

# The patch applied to a copy of the RTL, bench and model, with the model's
# tests, the ECO configuration's lock, design and bench checks, and the
# hand-made mutants of the hold
ci-eco: eco-source
	python3 -m pytest -q $(ECO_SOURCE)/model
	signoff run signoff/vdec_cluster_eco.toml --only lock,design,bench --out $(CI_OUT)/signoff_eco
	python3 tests/cases/eco/run_mutants.py --work $(CI_OUT)/eco_mutants

# Constraints and taps before routing
ci-early-lane: $(LANE_WORK)/vdec_lane.placed.def
	signoff run signoff/vdec_lane.toml --early $< --out $(CI_OUT)/early_lane

ci-early-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/vdec_cluster.toml --early $< --out $(CI_OUT)/early_cluster
