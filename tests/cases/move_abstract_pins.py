#!/usr/bin/env python3
# ==============================================================================
# move_abstract_pins.py : a footprint with a changed outline and pins
# ==============================================================================
#
# move_abstract_pins.py GOOD.lef BAD.lef: widens the outline by one site, moves
# host_ready by one track, puts in_valid on another layer and drops scan_en.

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

text, sized = re.subn(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:g} BY", text, count=1)


def edit_pin(text, name, edit):
    pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n.*?  END " + re.escape(name) + r"\n)", re.S)
    return pattern.subn(lambda m: edit(m.group(1)), text, count=1)


def shift(block):
    return re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                  lambda m: f"RECT  {float(m.group(1)):g} {float(m.group(2)) + 0.048:g} "
                            f"{float(m.group(3)):g} {float(m.group(4)) + 0.048:g}", block)


text, moved = edit_pin(text, "host_ready", shift)
text, layered = edit_pin(text, "in_valid", lambda block: re.sub(r"LAYER M\d", "LAYER M3", block))
text, dropped = edit_pin(text, "scan_en", lambda block: "")
if (sized, moved, layered, dropped) != (1, 1, 1, 1):
    sys.exit(f"move_abstract_pins: {good} lacks the outline or a pin to change")
open(bad, "w").write(text)
