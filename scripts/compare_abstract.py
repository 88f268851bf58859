#!/usr/bin/env python3
# ==============================================================================
# compare_abstract.py : a release's abstract against an earlier footprint
# ==============================================================================
#
# A drop-in release keeps the outline and every pin of the release that it
# replaces. The abstracts are compared by macro size, pin names, direction,
# use, layer and shapes; obstructions may differ. Exit 1 on any difference.

import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END_PIN = re.compile(r"^\s*END\s+(\S+)")
FIELD = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


class InputError(Exception):
    pass


def read_abstract(path):
    """The macro's name, size and pins: {name: {direction, use, shapes}}"""
    macro = size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#"):
            continue
        if macro is None:
            match = MACRO.match(line)
            if match:
                macro = match.group(1)
            continue
        if pin is None:
            match = SIZE.match(line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                if pin in pins:
                    raise InputError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
                layer = None
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == pin:
            pin = None
            continue
        match = FIELD.match(line)
        if match:
            pins[pin][match.group(1)] = match.group(2)
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            if layer is None:
                raise InputError(f"{path}:{number}: a shape of pin {pin} has no layer")
            pins[pin]["shapes"].add((layer,) + tuple(round(float(value) * 1000) for value in match.groups()))
    if macro is None or size is None:
        raise InputError(f"{path}: no macro with a size")
    if not pins:
        raise InputError(f"{path}: no pins")
    return macro, size, pins


def compare(reference, candidate):
    failures = []
    ref_macro, ref_size, ref_pins = reference
    macro, size, pins = candidate
    if macro != ref_macro:
        failures.append(f"macro: {macro}, not {ref_macro}")
    if size != ref_size:
        failures.append(f"outline: {size[0]} x {size[1]} um, not {ref_size[0]} x {ref_size[1]} um")
    for name in sorted(set(ref_pins) - set(pins)):
        failures.append(f"pins: {name} is missing")
    for name in sorted(set(pins) - set(ref_pins)):
        failures.append(f"pins: {name} is new")
    for name in sorted(set(pins) & set(ref_pins)):
        for field in ("DIRECTION", "USE"):
            if pins[name][field] != ref_pins[name][field]:
                failures.append(f"pins: {name} has {field} {pins[name][field]}, not {ref_pins[name][field]}")
        if pins[name]["shapes"] != ref_pins[name]["shapes"]:
            moved = sorted(pins[name]["shapes"] ^ ref_pins[name]["shapes"])[0]
            failures.append(f"pins: {name} differs in layer or position, first at {moved[0]} "
                            f"({', '.join(f'{value / 1000:g}' for value in moved[1:])})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="a release's abstract against an earlier footprint")
    parser.add_argument("--reference", required=True, help="the committed abstract of the earlier release")
    parser.add_argument("--lef", required=True, help="the new abstract")
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (InputError, OSError) as error:
        print(f"FAIL  compare_abstract: {error}")
        return 1
    failures = compare(reference, candidate)
    for failure in failures:
        print(f"FAIL  {failure}")
    shapes = sum(len(pin["shapes"]) for pin in candidate[2].values())
    if failures:
        print(f"FAIL  compare_abstract: {len(failures)} differences from {args.reference}")
        return 1
    print(f"pass  outline {candidate[1][0]} x {candidate[1][1]} um, {len(candidate[2])} pins and {shapes} pin "
          f"shapes as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
