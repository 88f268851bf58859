#!/usr/bin/env python3
# ==============================================================================
# skew_clock_pin.py : copy of a DEF with one register off its tree
# ==============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: skew_clock_pin.py GOOD.def BAD.def")
good, bad = sys.argv[1:3]
text = open(good).read()

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
register = re.search(r"^\s*-\s+(\S+)\s+SDF\w+", components.group(1), re.M) if components else None
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not register or not nets:
    sys.exit(f"skew_clock_pin: {good} has no scan flip-flop or no NETS section")
name = register.group(1)
pin = f"( {name} CLK )"

# The first scan flip-flop leaves its leaf net for the clk_core port's
body = nets.group(1)
statements = body.split(";")
leaf = [index for index, statement in enumerate(statements) if pin in statement]
port = [index for index, statement in enumerate(statements) if "( PIN clk_core )" in statement]
if len(leaf) != 1 or len(port) != 1:
    sys.exit(f"skew_clock_pin: {good} has no single net for {name}/CLK and for the clk_core port")
statements[leaf[0]] = statements[leaf[0]].replace(pin, "", 1)
statements[port[0]] = statements[port[0]].replace("( PIN clk_core )", f"( PIN clk_core ) {pin}", 1)

start, end = nets.span(1)
open(bad, "w").write(text[:start] + ";".join(statements) + text[end:])
print(f"skew_clock_pin: {bad}: {name}/CLK moved onto the clk_core port's net")
