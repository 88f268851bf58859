# ==============================================================================
# ci.mk : bench, sign-off subsets and the continuous-integration target
# ==============================================================================

SIGNOFF_CONFIG := signoff/rxb.toml
SIGNOFF_JOBS   ?= 8

.PHONY: bench bench-local function ci ci-flow

# ------------------------------------------------------------------------------
# Testbench and mutants, judged by the sign-off command
# ------------------------------------------------------------------------------

bench: stack
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

function: stack
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# Every run in both simulators, outside the sign-off command
bench-local:
	BENCH_BUILD=$(BUILD)/bench tb/run_bench.sh all

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: place check-floorplan check-floorplan-case equiv early

ci: function ci-flow
	@echo "ci: function, flow through placement, equivalence, early sign-off and floorplan checks passed"
