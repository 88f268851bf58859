#!/usr/bin/env python3
# ==============================================================================
# eco_case.py : copy of the ECO's patched sources with one planted fault
# ==============================================================================

import pathlib
import shutil
import sys

SOURCE = pathlib.Path("build/eco/src")
CREDIT = "rtl/rxb_credit.sv"

# Each fault changes the patched credit unit once.
VARIANTS = {
    # round robin always from VC 0
    "grant_from_zero": [
        ("      if (loan_given) begin\n        last_grant <= grant_vc;\n      end\n", ""),
    ],
    # a loan requested while the class is held back
    "grant_under_hold": [
        ("      loan_request[v] = release_on\n                      & ~hold_class[v / VCS_PER_CLASS]\n",
         "      loan_request[v] = release_on\n"),
    ],
    # a loan requested while a credit is still owed
    "grant_while_owed": [
        ("                      & (owed[v] == '0)\n", ""),
    ],
    # a loan requested one credit early
    "request_early": [
        ("(spare[v] >= CREDITS - 1'b1)", "(spare[v] >= CREDITS - 2'd2)"),
    ],
    # the owed credit of a granted VC released at once, so two pulses merge
    "grant_releases": [
        ("                        & ~loan_grant[v]\n", ""),
    ],
    # a repayment that leaves the count
    "repay_keeps_count": [
        ("                        - COUNT_BITS'(release_vc[v])\n                        - COUNT_BITS'(repay[v]);\n",
         "                        - COUNT_BITS'(release_vc[v]);\n"),
    ],
    # no loan in a cycle that frees a slot
    "no_grant_on_free": [
        ("                      & (reserve != '0)\n", "                      & (reserve != '0)\n                      & ~free_valid\n"),
    ],
    # a free that repays a loan and owes its credit as well
    "repay_owes": [
        ("      owed_up_free[v]   = free_valid & (free_vc == 5'(v)) & (loans[v] == '0);\n",
         "      owed_up_free[v]   = free_valid & (free_vc == 5'(v));\n"),
    ],
    # a repayment that does not refill the reserve
    "reserve_not_refilled": [
        ("reserve - RESERVE_BITS'(loan_given) + RESERVE_BITS'(repaid)", "reserve - RESERVE_BITS'(loan_given)"),
    ],
    # a reserve of 27
    "reserve_short": [
        ("RESERVE_BITS'(28)", "RESERVE_BITS'(27)"),
    ],
    # no limit on a VC's loans
    "no_loan_limit": [
        ("                      & (loans[v] != LOAN_LIMIT)\n", ""),
    ],
    # the full flag of release 1.0, blind to loans
    "full_without_loans": [
        ("(6'(spare[v]) + 6'(count_up[v]) >= 6'(CREDITS) + 6'(release_vc[v]) + 6'(loan_grant[v]))",
         "(count_next[v] == CREDITS)"),
    ],
    # loans kept through a core reset
    "loans_kept": [
        ("      loans      <= '0;\n", ""),
    ],
    # VC 17 never asks for a loan
    "no_request_vc17": [
        ("      loan_request[v] = release_on\n",
         "      loan_request[v] = (v != 17)\n                      & release_on\n"),
    ],
    # every VC left not full by a core reset
    "reset_not_full": [
        ("      full_q     <= '1;\n", "      full_q     <= '0;\n"),
    ],
}

if len(sys.argv) != 3 or sys.argv[1] not in VARIANTS:
    sys.exit(f"usage: eco_case.py {'|'.join(VARIANTS)} OUT_DIR")
variant, out = sys.argv[1], pathlib.Path(sys.argv[2])
if not (SOURCE / CREDIT).is_file():
    sys.exit(f"eco_case: {SOURCE} is missing, run make eco-src first")

shutil.rmtree(out, ignore_errors=True)
shutil.copytree(SOURCE, out)
for good, bad in VARIANTS[variant]:
    text = (out / CREDIT).read_text()
    if text.count(good) != 1:
        sys.exit(f"eco_case: {CREDIT} no longer holds the code that {variant} changes")
    (out / CREDIT).write_text(text.replace(good, bad))
print(f"eco_case: {out}: {variant}")
