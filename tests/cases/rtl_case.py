#!/usr/bin/env python3
# ==============================================================================
# rtl_case.py : copy of the RTL with one planted fault
# ==============================================================================

import pathlib
import shutil
import sys

# unguarded: levels and hold computed against thresholds that the cfg reset
# has not yet reached after power-on
# cfg_cleared: the guard follows the cfg reset, so levels and hold drop to 0
# a clk_core edge before the defaults reach the core
# late_free: one more cycle in the credit loop, a register on the freed
# slot's VC, which leaves the initial return and orphans on time
VARIANTS = {
    "unguarded": [
        ("rxb_occupancy.sv",
         "    if (rst || !settings_valid) begin\n",
         "    if (rst) begin\n"),
    ],
    "cfg_cleared": [
        ("rxb_clocking.sv",
         "    if (divider_hold) begin\n"
         "      settings_valid <= 1'b0;\n"
         "    end else if (divider_enable & rst_cfg) begin\n"
         "      settings_valid <= 1'b1;\n"
         "    end\n",
         "    settings_valid <= ~rst_cfg;\n"),
    ],
    "late_free": [
        ("rxb_credit.sv",
         "  logic                           release_on;\n",
         "  logic                           release_on;\n"
         "  logic                           late_valid;\n"
         "  logic [4:0]                     late_vc;\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    late_valid <= free_valid & ~rst;\n"
         "    late_vc    <= free_vc;\n"
         "  end\n"),
        ("rxb_credit.sv",
         "      owed_up_free[v]   = free_valid & (free_vc == 5'(v));\n",
         "      owed_up_free[v]   = late_valid & (late_vc == 5'(v));\n"),
    ],
}

if len(sys.argv) != 3 or sys.argv[1] not in VARIANTS:
    sys.exit(f"usage: rtl_case.py {'|'.join(VARIANTS)} OUT_DIR")
variant, out = sys.argv[1], pathlib.Path(sys.argv[2])

shutil.rmtree(out, ignore_errors=True)
shutil.copytree("rtl", out)
for name, good, bad in VARIANTS[variant]:
    text = (out / name).read_text()
    if text.count(good) != 1:
        sys.exit(f"rtl_case: rtl/{name} no longer holds the code that {variant} changes")
    (out / name).write_text(text.replace(good, bad))
print(f"rtl_case: {out}: {variant}")
