#!/usr/bin/env python3
# ==============================================================================
# endpoint_summary.py : setup endpoints by path group and unit, for run records
# ==============================================================================
#
# Reads a stage's end-point report (STEM.ends.rpt, one line an endpoint with its
# worst setup slack, by path group) and counts the endpoints below zero and
# below each margin, by group and by unit. A line that looks like an endpoint
# but does not parse, or a report with no group, fails the run.

import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^max_delay/setup group (\S+)")
ENDPOINT = re.compile(r"^(\S+)\s+(\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def unit_of(name):
    match = re.match(r"^([^./]+)\.", name)
    if match:
        return match.group(1)
    return "ports" if "/" not in name else "top"


def read(path):
    rows = []
    group = None
    for number, line in enumerate(open(path), 1):
        heading = GROUP.match(line)
        if heading:
            group = heading.group(1)
            continue
        if not line.strip() or line.startswith(("-", "Endpoint", " ")) or "Required" in line:
            continue
        match = ENDPOINT.match(line)
        if not match or group is None:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        rows.append((group, match.group(1), float(match.group(5))))
    if not rows:
        raise ValueError(f"{path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="a stage's .ends.rpt")
    parser.add_argument("--margins", default="0,25,50,100", help="slack margins in ps, first 0")
    parser.add_argument("--worst", type=int, default=3, help="worst endpoints listed per group")
    args = parser.parse_args()
    try:
        rows = read(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  endpoint_summary: {error}")
        return 1
    margins = [float(value) for value in args.margins.split(",")]
    heading = "  ".join(f"<{margin:g}ps".rjust(9) for margin in margins)
    print(f"{'group':<12} {'unit':<14} {'endpoints':>9}  {heading}  {'worst_ps':>9}")
    by_group = defaultdict(list)
    for group, name, slack in rows:
        by_group[group].append((name, slack))
    for group in sorted(by_group):
        units = defaultdict(list)
        for name, slack in by_group[group]:
            units[unit_of(name)].append(slack)
        for unit in sorted(units) + ["all"]:
            slacks = [s for _, s in by_group[group]] if unit == "all" else units[unit]
            counts = "  ".join(str(sum(s < m for s in slacks)).rjust(9) for m in margins)
            print(f"{group:<12} {unit:<14} {len(slacks):>9}  {counts}  {min(slacks):>9.1f}")
    print()
    for group in sorted(by_group):
        for name, slack in sorted(by_group[group], key=lambda row: row[1])[:args.worst]:
            print(f"worst {group:<12} {slack:>8.1f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
