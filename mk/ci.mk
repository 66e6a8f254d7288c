# ==============================================================================
# ci.mk
# Continuous-integration entry points
# ==============================================================================

CI_JOBS      ?= 5
CI_CHECKS    ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-proofs ci-function ci-flow signoff-tile-function signoff-top-function

# Four independent groups share the machine: the proofs, the sign-off
# function checks of each level on 5 threads and the flows. The workload's
# mutant runs take most of the time, so the two levels go side by side.
ci: ## the test command: every CI group, side by side
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse ci-proofs signoff-tile-function signoff-top-function ci-flow
	@echo "CI PASS"

ci-proofs: ## model self-tests, register-port proofs and the reset-domain check with their fault runs, and the bench at 16 segments
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory formal-fault
	$(MAKE) --no-print-directory checks-reset-domains
	$(MAKE) --no-print-directory checks-reset-domains-fault
	$(MAKE) --no-print-directory bench16

ci-function: ## sign-off function checks of both levels
	$(MAKE) --no-print-directory signoff-tile-function
	$(MAKE) --no-print-directory signoff-top-function

signoff-tile-function: tile-bench-harness ## tile: lock, design, bench, coverage and mutants
	signoff run signoff/hpg_tile.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci_tile_function

signoff-top-function: ## top: lock, design, bench, coverage and mutants
	signoff run signoff/hpg_top.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci_top_function

# The flow's own Makefile is not safe under a parallel make, so this group
# runs serially.
ci-flow: ## tile through placement with its checks, the top's synthesis with early sign-off, its floorplan with the outline check
	$(MAKE) --no-print-directory -j 1 tile-ci
	$(MAKE) --no-print-directory -j 1 tile-early
	$(MAKE) --no-print-directory -j 1 top-tile-abstract
	$(MAKE) --no-print-directory -j 1 top-synth
	$(MAKE) --no-print-directory -j 1 top-early
	$(MAKE) --no-print-directory -j 1 top-floorplan
	$(MAKE) --no-print-directory -j 1 top-floorplan-check
	$(MAKE) --no-print-directory -j 1 top-floorplan-fault
