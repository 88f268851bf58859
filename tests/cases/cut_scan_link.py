#!/usr/bin/env python3
# ==============================================================================
# cut_scan_link.py : copy of a netlist with one scan link cut
# ==============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: cut_scan_link.py NETLIST STITCH_LOG CHAIN OUT")
netlist, stitch_log, chain, out = sys.argv[1:5]

# The last flip-flop of the chain reads a constant

found = re.search(rf"^stitch: chain {chain} of \d+ flip-flops, last (\S+)", open(stitch_log).read(), re.M)
if not found:
    sys.exit(f"cut_scan_link: {stitch_log} names no last flip-flop of chain {chain}")
name = found.group(1).replace("\\", "")

text = open(netlist).read()
instance = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S)
if not instance:
    sys.exit(f"cut_scan_link: {netlist} has no scan flip-flop {name}")
pins, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", instance.group(1))
if count != 1:
    sys.exit(f"cut_scan_link: {name} has {count} scan inputs")
open(out, "w").write(text[:instance.start(1)] + pins + text[instance.end(1):])
print(f"cut_scan_link: {out}: scan input of {name}, last of chain {chain}, tied low")
