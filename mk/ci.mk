# ==============================================================================
# ci.mk : bench, sign-off subsets and the continuous-integration target
# ==============================================================================

SIGNOFF_CONFIG := signoff/rxb.toml
SIGNOFF_JOBS   ?= 8

.PHONY: bench bench-local bench-cases function ci ci-flow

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

# Each planted fault of tests/cases/rtl_case.py must fail its run with the
# line given: fault, run, line. Outside CI, about four minutes a fault.
BENCH_CASES = \
    "unguarded|test=power_on|backoff_level of class 0 is 11, 4 edges after rst_core_n rose" \
    "cfg_cleared|test=resets|backoff_level changed in cycle E+6 of the cfg reset, expected E+7" \
    "late_free|test=workload|phase one VC, one VOQ below one flit per cycle"

bench-cases:
	@status=0; \
	for case in $(BENCH_CASES); do \
	    IFS='|' read -r fault run line <<< "$$case"; \
	    folder=$(BUILD)/cases/$$fault; \
	    $(PYTHON) tests/cases/rtl_case.py $$fault $$folder/rtl > /dev/null || exit 2; \
	    files="$$folder/rtl/rxb_pkg.sv $$(ls $$folder/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"; \
	    log=$$folder/bench/logs/verilator.$${run//[=,]/_}.log; \
	    if BENCH_BUILD=$$folder/bench BENCH_RTL="$$files" tb/run_bench.sh verilator $$run > $$folder/run.log 2>&1; then \
	        echo "$@: $$run passed with $$fault"; status=1; \
	    elif ! grep -qF "$$line" $$log; then \
	        echo "$@: $$run with $$fault did not print '$$line', see $$log"; status=1; \
	    else \
	        echo "$@: $$run fails with $$fault as it must"; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: place check-floorplan check-floorplan-case equiv early

ci: rxb3-ci bench eco-bench rxb2-bench
	@echo "ci: release 3.1's bench, coverage, mutants, flow through placement, equivalence of the placed netlist to the RTL, early sign-off," \
	    "floorplan and footprint checks, the failing cases of its gate bench and twelfth run, and the benches of releases" \
	    "1.0, 1.1 and 2.0 passed"
