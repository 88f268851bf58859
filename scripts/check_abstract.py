#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py : block abstract against the routed layout
# ==============================================================================

import argparse
import os
import re
import sys

TOP_METAL = 7
SUPPLY_LAYER = "M7"
OBSTRUCTED = [f"M{number}" for number in range(1, TOP_METAL + 1)]

HEADER = """\
# ==============================================================================
# {name} : abstract of the routed {design} block
# ==============================================================================
#
# Written by flow/abstract.tcl and checked by scripts/check_abstract.py
# (make handoff) from the routed database. The committed copy in views/ is
# replaced by make views after each new layout, never edited.

"""

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"pass  {text}")


def box(values):
    x0, y0, x1, y1 = (round(float(value), 3) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def above_top(layer):
    match = re.match(r"^([MV])(\d+)$", layer)
    if not match:
        return False
    number = int(match.group(2))
    return number > TOP_METAL if match.group(1) == "M" else number >= TOP_METAL


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_abstract(path):
    """The macro's class, size and origin, its pins' shapes and its
    obstructions, from a LEF written for one block."""
    lines = open(path).read().splitlines()
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    obstruction = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"]:
                raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
            macro["name"] = words[1]
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (round(float(words[1]), 3), round(float(words[3]), 3))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            shape = box(values[-4:])
            if obstruction:
                macro["obstructions"].setdefault(layer, []).append(shape)
            elif pin is not None:
                pin["shapes"].append((layer, shape))
            else:
                raise ValueError(f"{path}:{number}: a RECT outside any pin or obstruction")
        elif keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{path}:{number}: {keyword} is not read")
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif keyword == "END" and obstruction and len(words) == 1:
            obstruction = False
    if not macro["name"]:
        raise ValueError(f"{path}: no MACRO")
    return macro


def read_layout(path):
    """Die, signal pins and the supply straps of a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    die = box(int(value) / units for value in
              re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        if len(shapes) != 1 or not place:
            raise ValueError(f"{path}: pin {name.group(1)} has {len(shapes)} shapes or no place")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} in orientation {place.group(3)}, which is not read")
        layer, *corners = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer,
            "shape": box([(x + int(corners[0])) / units, (y + int(corners[1])) / units,
                          (x + int(corners[2])) / units, (y + int(corners[3])) / units]),
            "direction": direction.group(1) if direction else None}

    straps = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not name or not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{SUPPLY_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            half = int(width) / 2
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if x0 == x1:
                shape = (x0 - half, y0, x0 + half, y1)
            elif y0 == y1:
                shape = (x0, y0 - half, x1, y0 + half)
            else:
                raise ValueError(f"{path}: a diagonal {SUPPLY_LAYER} strap on {name.group(1)}")
            straps.setdefault(name.group(1), {"use": use.group(1), "shapes": set()})
            straps[name.group(1)]["shapes"].add(box(value / units for value in shape))
    return {"design": design, "die": die, "pins": pins, "straps": straps}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(macro, layout):
    design = layout["design"]
    die = layout["die"]
    if macro["name"] != design:
        fail(f"macro {macro['name']}, not {design}")
    if macro["class"] != "BLOCK":
        fail(f"class {macro['class']}, not BLOCK")
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if macro["size"] != size:
        fail(f"size {macro['size']}, not the die's {size[0]} x {size[1]} um")
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0) or die[:2] != (0.0, 0.0):
        fail("origin or die corner not at 0 0")
    if not failures:
        passed(f"macro {design}, CLASS BLOCK, {size[0]} x {size[1]} um")

    # Signal pins at their places in the layout
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(layout["pins"]) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(layout["pins"]))
    moved = []
    for name, pin in sorted(layout["pins"].items()):
        if name not in lef_signals:
            continue
        shapes = lef_signals[name]["shapes"]
        if shapes != [(pin["layer"], pin["shape"])]:
            moved.append(f"{name} {shapes} against {pin['layer']} {pin['shape']}")
        elif lef_signals[name]["direction"] != pin["direction"]:
            moved.append(f"{name} {lef_signals[name]['direction']} against {pin['direction']}")
    if missing:
        fail(f"pins: {len(missing)} signal pins of the layout are not in the abstract, such as {missing[0]}")
    if extra:
        fail(f"pins: {len(extra)} signal pins of the abstract are not in the layout, such as {extra[0]}")
    if moved:
        fail(f"pins: {len(moved)} differ in shape, layer or direction, such as {moved[0]}")
    if not (missing or extra or moved):
        passed(f"pins: all {len(layout['pins'])} signal pins at their places, layers and directions")

    # Supply pins: every strap of the top layer
    if not layout["straps"]:
        fail(f"supply: the layout has no {SUPPLY_LAYER} straps")
    for net, strap in sorted(layout["straps"].items()):
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"supply: no pin {net}")
            continue
        if pin["use"] != strap["use"]:
            fail(f"supply: pin {net} is USE {pin['use']}, not {strap['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        shapes = {shape for layer, shape in pin["shapes"] if layer == SUPPLY_LAYER}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply: pin {net} has shapes on {', '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
        elif shapes != strap["shapes"]:
            fail(f"supply: pin {net} has {len(shapes)} shapes, {len(shapes & strap['shapes'])} of them "
                 f"among the layout's {len(strap['shapes'])} {SUPPLY_LAYER} straps")
        else:
            passed(f"supply: pin {net}, USE {pin['use']}, all {len(shapes)} {SUPPLY_LAYER} straps")

    # Obstructions and layers
    absent = [layer for layer in OBSTRUCTED if layer not in macro["obstructions"]]
    if absent:
        fail(f"obstructions: none on {', '.join(absent)}")
    else:
        passed(f"obstructions: on {', '.join(OBSTRUCTED)}")
    used = set(macro["obstructions"]) | {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    high = sorted(layer for layer in used if above_top(layer))
    if high:
        fail(f"layers: shapes above M{TOP_METAL} on {', '.join(high)}")
    else:
        passed(f"layers: nothing above M{TOP_METAL}")


def main():
    parser = argparse.ArgumentParser(description="block abstract against the routed layout")
    parser.add_argument("--lef", required=True, help="abstract as written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--out", help="abstract with the project's header, written only if every check passes")
    args = parser.parse_args()

    for path in (args.lef, args.def_file):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
            return 1
    try:
        macro = read_abstract(args.lef)
        layout = read_layout(args.def_file)
    except (ValueError, AttributeError) as error:
        fail(f"unreadable input: {error}")
        return 1
    print(f"check_abstract: {args.lef} against {args.def_file}")
    check(macro, layout)
    print(f"check_abstract: {len(failures)} failed")
    if failures:
        return 1

    if args.out:
        body = [line for line in open(args.lef).read().splitlines(keepends=True) if not line.startswith("#")]
        with open(args.out, "w") as out:
            out.write(HEADER.format(name=os.path.basename(args.out), design=layout["design"]) + "".join(body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
