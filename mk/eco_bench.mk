# ==============================================================================
# eco_bench.mk : bench runs and planted faults of ECO 1's patched copy
# ==============================================================================

ECO_BENCH := $(abspath $(BUILD))/eco/bench
ECO_CASES := $(abspath $(BUILD))/eco/cases

.PHONY: eco-bench-local eco-bench-cases

# Every run of the patched copy in Verilator, the strict turns included
eco-bench-local: eco-src
	cd $(ECO_SRC) && BENCH_BUILD=$(ECO_BENCH) tb/run_bench.sh verilator

# Each fault of tests/cases/eco_case.py must fail its run with the line
# given: fault, run, line. The copies build at -O0, about a minute each.
ECO_BENCH_CASES = \
    "grant_from_zero|test=loans|the credit model gives" \
    "grant_under_hold|test=loans|credit for VC 6 while class 0 is held back" \
    "grant_while_owed|test=loans|router VC 1 holds 24 credits, above 23" \
    "request_early|test=lockstep|in_credit[1] 1 in cycle 140, the credit model gives 0" \
    "grant_releases|test=loans|credit model: VC 20 holds 14 flits with -1 loans" \
    "repay_keeps_count|test=lockstep|in_credit[1] 1 in cycle 149, the credit model gives 0" \
    "reserve_not_refilled|test=loans|loan case not met: a loan in the cycle after the reserve refilled from empty" \
    "reserve_short|test=workload|class 0 occupancy 180 outside 181..186" \
    "no_loan_limit|test=loans|the credit model gives 0 (count 30, owed 0, loans 8" \
    "full_without_loans|test=registers|no progress for 2000 cycles" \
    "loans_kept|test=loans|the credit model gives" \
    "no_request_vc17|test=lockstep|strict turns on VCs 16 and 17: VC 17 got no loan" \
    "grant_releases|test=loans|MC12: in_credit[" \
    "grant_while_owed|test=loans|MC13: in_credit" \
    "request_early|test=loans|pulses on VC 0 after 22 flits" \
    "no_loan_limit|test=loans|MC14: VC 0 has" \
    "full_without_loans|test=loans|MC14: VC 0 has" \
    "repay_owes|test=loans|MC14: in_credit[0] gives pulse 24 after host_ready rose" \
    "reserve_short|test=loans|MC15: reserve" \
    "no_grant_on_free|test=loans|loan case not met: a grant in the cycle of another VC's repayment"

eco-bench-cases: eco-src
	@status=0; \
	for case in $(ECO_BENCH_CASES); do \
	    IFS='|' read -r fault run line <<< "$$case"; \
	    folder=$(ECO_CASES)/$$fault; \
	    $(PYTHON) tests/cases/eco_case.py $$fault $$folder/src > /dev/null || exit 2; \
	    log=$$folder/bench/logs/verilator.$${run//[=,]/_}.log; \
	    if (cd $$folder/src && BENCH_OPT=-O0 BENCH_BUILD=$$folder/bench tb/run_bench.sh verilator $$run) \
	           > $$folder/run.log 2>&1; then \
	        echo "$@: $$run passed with $$fault"; status=1; \
	    elif ! grep -qF "$$line" $$log; then \
	        echo "$@: $$run with $$fault did not print '$$line', see $$log"; status=1; \
	    else \
	        echo "$@: $$run fails with $$fault as it must"; \
	    fi; \
	done; \
	exit $$status
