#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py : SLVT share of standard cells
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fill and decap carry no logic and would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise InputError(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if len(modules) != 1:
        raise InputError(f"expected one flat module, found {len(modules)}")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    masters = []
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if master not in keywords:
            masters.append(master)
    return masters


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF or netlist")
    parser.add_argument("design", help="DEF (.def) or flat Verilog netlist (.v)")
    args = parser.parse_args()

    try:
        text = open(args.design).read()
    except OSError as error:
        print(f"FAIL  check_slvt: cannot read {args.design}: {error.strerror}")
        return 2
    try:
        if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except InputError as error:
        print(f"FAIL  check_slvt: {args.design}: {error}")
        return 2

    # Cells by threshold
    counts = Counter()
    physical = 0
    other = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[THRESHOLDS[match.group(1)]] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL  check_slvt: no standard cell found in {args.design}")
        return 2

    # Report
    share = 100.0 * counts["SLVT"] / cells
    print(f"check_slvt: {args.design}")
    print(f"  {'threshold':<10} {'cells':>8} {'share':>8}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"  {name:<10} {counts[name]:>8} {100.0 * counts[name] / cells:>7.1f}%")
    print(f"  {'total':<10} {cells:>8}")
    left_out = ", ".join(f"{count} {master}" for master, count in sorted(other.items()))
    print(f"  left out: {physical} tap, fill and decap cells; {left_out or 'no other instance'}")
    if share > LIMIT_PCT:
        print(f"FAIL  SLVT cells {share:.1f}% of {cells}, over {LIMIT_PCT:g}%")
        return 1
    print(f"pass  SLVT cells {share:.1f}% of {cells} (at most {LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
