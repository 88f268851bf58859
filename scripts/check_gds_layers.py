#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py : no GDS shape above M7
# ==============================================================================

import argparse
import os
import re
import sys

TOP_METAL = 7


class InputError(Exception):
    pass


def above_top(name):
    """M8, M9, V7 and up, and the pad layer, which only joins M9."""
    match = re.match(r"^([MV])(\d+)$", name)
    if match:
        number = int(match.group(2))
        return number > TOP_METAL if match.group(1) == "M" else number >= TOP_METAL
    return name.lower() == "pad"


# ------------------------------------------------------------------------------
# Layer maps
# ------------------------------------------------------------------------------

def read_full_map(path):
    """The kit's map: name, purpose, GDS layer, datatype on each line."""
    numbers = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or not words[2].isdigit() or not words[3].isdigit():
            raise InputError(f"{path}: unreadable line: {line.strip()}")
        numbers.setdefault(words[0], set()).add(int(words[2]))
    return numbers


def read_reduced_map(path):
    """The stack's map: name, GDS layer, datatype on each line."""
    numbers = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise InputError(f"{path}: unreadable line: {line.strip()}")
        numbers.setdefault(words[0].split(".")[0], set()).add(int(words[1]))
    return numbers


def forbidden_layers(full, reduced):
    forbidden = {}
    for name, numbers in full.items():
        if above_top(name):
            for number in numbers:
                forbidden.setdefault(number, set()).add(name)
    missing = [name for name in ("V7", "M8", "V8", "M9") if name not in full]
    if missing:
        raise InputError(f"the kit's layer map names no {', '.join(missing)}")
    if full.get(f"M{TOP_METAL}") != reduced.get(f"M{TOP_METAL}"):
        raise InputError(f"the two maps give M{TOP_METAL} different GDS layers")
    kept_above = sorted(name for name in reduced if above_top(name))
    if kept_above:
        raise InputError(f"the stack's layer map still holds {', '.join(kept_above)}")
    clash = sorted(f"{name} {number}" for name, numbers in reduced.items()
                   for number in numbers if number in forbidden)
    if clash:
        raise InputError(f"the stack's layer map uses GDS layers of removed metals: {', '.join(clash)}")
    return forbidden


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="no GDS shape on a layer above M7")
    parser.add_argument("gds")
    parser.add_argument("--reduced-map", default="build/stack/asap7_m7.map")
    parser.add_argument("--full-map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap"))
    args = parser.parse_args()

    # Inputs
    try:
        import klayout.db as db
    except ImportError:
        print("FAIL  check_gds_layers: the klayout module is missing; run with the Python that has it")
        return 2

    for path in (args.gds, args.reduced_map, args.full_map):
        if not os.path.isfile(path):
            print(f"FAIL  check_gds_layers: missing file {path}")
            return 2
    try:
        full = read_full_map(args.full_map)
        reduced = read_reduced_map(args.reduced_map)
        forbidden = forbidden_layers(full, reduced)
    except InputError as error:
        print(f"FAIL  check_gds_layers: {error}")
        return 2

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  check_gds_layers: cannot read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL  check_gds_layers: {args.gds} has no cell")
        return 2

    # Summary
    known = {number for numbers in full.values() for number in numbers}
    names = ", ".join(f"{'/'.join(sorted(n))} {number}" for number, n in sorted(forbidden.items()))
    print(f"check_gds_layers: {args.gds}, top {', '.join(cell.name for cell in tops)}, "
          f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
    print(f"  layers above M{TOP_METAL} in the kit's map: {names}")

    # Shapes on the removed layers, in every cell below each top
    failures = 0
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in known:
            unknown.append(f"{info.layer}/{info.datatype}")
        if info.layer not in forbidden:
            continue
        count = 0
        first = None
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                if first is None:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    first = f"{shapes.cell().name} at {box.to_dtype(layout.dbu)}"
                count += 1
                shapes.next()
        if count:
            failures += 1
            print(f"FAIL  {count} shape{'' if count == 1 else 's'} on {info.layer}/{info.datatype} "
                  f"({'/'.join(sorted(forbidden[info.layer]))}), the first in {first}")
    if unknown:
        print(f"note  layers in neither map, not judged: {', '.join(sorted(unknown))}")
    if failures:
        print(f"check_gds_layers: shapes above M{TOP_METAL} on {failures} layers")
        return 1
    print(f"pass  no shape above M{TOP_METAL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
