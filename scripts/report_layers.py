#!/usr/bin/env python3
# ==============================================================================
# report_layers.py : layer use and grid track share
# ==============================================================================

import argparse
import bisect
import os
import re
import statistics
import sys
from collections import defaultdict

LIMITS_PCT = {"M6": 20.0, "M7": 30.0}
TOP_METAL = 7

METHOD = """\
Method
  A track is blocked at a point where a wire of the layer's minimum width,
  centred on the track, would lie closer to a supply shape of the layer than
  the technology LEF's spacing table allows for the wider of the two. Supply
  shapes are the special nets' straps, rails and patches, and the metal of
  their vias, which includes the pads of every via stack that passes through
  the layer. Each blocked stretch is grown by that spacing at both ends.
  The share is the blocked track length over all track length in a region.
  Two kinds of region are measured: the core, and the footprint of each
  group of straps of one length, from half a strap gap before its first
  strap to half a gap after its last, so that straps over an SRAM form
  groups of their own. The limit holds for every region, and the worst
  region is judged. Tracks are the DEF's tracks in the layer's preferred
  direction. In the table, tracks are those that cross the region and
  blocked those with a blocked stretch in it.

  Shapes are counted from the DEF: signal wires and supply shapes are its
  path segments and patches, pins its port shapes, and vias their cuts. A
  shape on a layer above M7 is counted and fails the report."""


class InputError(Exception):
    pass


def above_top(name):
    """M8 and up, V7 and up, and the pad layer, which only joins M9."""
    match = re.match(r"^([MV])(\d+)$", name)
    if match:
        number = int(match.group(2))
        return number > TOP_METAL if match.group(1) == "M" else number >= TOP_METAL
    return name.lower() == "pad"


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        layer = {"type": kind.group(1) if kind else None}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            match = re.search(rf"^\s*{key}\s+([\d.]+|[A-Z]+)(\s+[\d.]+)?\s*;", body, re.M)
            if match:
                layer[key.lower()] = match.group(1) if key == "DIRECTION" else float(match.group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
        if table:
            lengths = [float(value) for value in table.group(1).split()]
            rows = []
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                values = [float(value) for value in row.split()]
                if len(values) != len(lengths) + 1:
                    raise InputError(f"{path}: spacing table of {name} has a row of {len(values) - 1} "
                                     f"values for {len(lengths)} lengths")
                rows.append((values[0], values[1:]))
            layer["table"] = (lengths, rows)
        layers[name] = layer
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[name] = via_from_lef(body)
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layer")
    for name in routing:
        for key in ("direction", "pitch", "width"):
            if key not in layers[name]:
                raise InputError(f"{path}: layer {name} has no {key.upper()}")
    return layers, vias


def via_from_lef(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def read_sizes(paths):
    """Sites and the block macros' sizes, in um."""
    sites, blocks = {}, {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for kind, name, body in re.findall(r"^\s*(SITE|MACRO)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            elif re.search(r"CLASS\s+BLOCK", body):
                blocks[name] = (float(size.group(1)), float(size.group(2)))
    return sites, blocks


def spacing(layer, width, run):
    """Spacing that a shape of this width needs over a parallel run, in um."""
    if "table" not in layer:
        return layer.get("spacing", layer["width"])
    lengths, rows = layer["table"]
    column = 0
    for index, length in enumerate(lengths):
        if run > length or index == 0:
            column = index
    value = rows[0][1][column]
    for row_width, values in rows:
        if width >= row_width:
            value = values[column]
    return value


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def tokens_of(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def vias_from_def(text, units, lef_vias):
    vias = {name: shapes for name, shapes in lef_vias.items()}
    body = section(text, "VIAS")
    if body is None:
        return vias
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if "VIARULE" in rest:
            shapes += generated_via(name, rest, units)
        if not shapes:
            raise InputError(f"via {name} has no shape")
        vias[name] = shapes
    return vias


def generated_via(name, rest, units):
    def numbers(key, count):
        match = re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?\d+)"] * count), rest)
        return [int(value) / units for value in match.groups()] if match else None

    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest)
    cut = numbers("CUTSIZE", 2)
    cut_spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    if not (layers and cut and cut_spacing and enclosure):
        raise InputError(f"generated via {name} lacks LAYERS, CUTSIZE, CUTSPACING or ENCLOSURE")
    rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", rest)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    origin = numbers("ORIGIN", 2) or [0.0, 0.0]
    offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
    if re.search(r"\+\s*PATTERN", rest):
        raise InputError(f"generated via {name} has a cut pattern, which is not read")
    array_x = columns * cut[0] + (columns - 1) * cut_spacing[0]
    array_y = rows * cut[1] + (rows - 1) * cut_spacing[1]
    shapes = []
    for metal, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (layers.group(1), enclosure[0:2], offset[0:2]), (layers.group(3), enclosure[2:4], offset[2:4])):
        half_x = array_x / 2 + enclose_x
        half_y = array_y / 2 + enclose_y
        center_x = origin[0] + shift_x
        center_y = origin[1] + shift_y
        shapes.append((metal, center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y))
    shapes.append((layers.group(2), origin[0] - array_x / 2, origin[1] - array_y / 2,
                   origin[0] + array_x / 2, origin[1] + array_y / 2))
    return shapes


def read_paths(tokens, start, special, units):
    """Wiring from tokens[start] (the layer after ROUTED or NEW) to the end of
    its path. Returns the path and the index of the next token."""
    path = {"layer": tokens[start], "width": 0.0, "shape": None, "items": [], "vias": [], "rects": []}
    index = start + 1
    if special:
        path["width"] = int(tokens[index]) / units
        index += 1
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", ";"):
            break
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "SHAPE":
                path["shape"] = tokens[index + 2]
                index += 3
                continue
            if keyword in ("MASK", "STYLE"):
                index += 3
                continue
            break
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            if token == "VIRTUAL":
                index += 4
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"unreadable point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0]) / units
            y = point[1] if values[1] == "*" else int(values[1]) / units
            extension = int(values[2]) / units if len(values) == 3 and values[2] != "*" else None
            point = (x, y)
            path["items"].append(("point", x, y, extension))
            index = close + 1
            continue
        if token == "RECT":
            values = [int(value) / units for value in tokens[index + 2:index + 6]]
            path["rects"].append((point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
            continue
        if point is None:
            raise InputError(f"via {token} before any point")
        via = {"name": token, "at": point, "array": None}
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        if index + 6 < len(tokens) and tokens[index] == "DO":
            via["array"] = (int(tokens[index + 1]), int(tokens[index + 3]),
                            int(tokens[index + 5]) / units, int(tokens[index + 6]) / units)
            index += 7
        path["vias"].append(via)
        path["items"].append(("via", token))
    return path, index


def read_wiring(body, units, special):
    """Yields (net, use, paths, extra shapes) for each net of a section."""
    for statement in re.split(r";\s*$", body, flags=re.M):
        tokens = tokens_of(statement)
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        use_index = [i for i, token in enumerate(tokens[:-1]) if token == "USE"]
        use = tokens[use_index[0] + 1] if use_index else "SIGNAL"
        paths = []
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD") and tokens[index - 1] in ("+", "NEW") \
                    or token == "NEW":
                first = index + 1
                if token == "SHIELD":
                    first += 1
                path, index = read_paths(tokens, first, special, units)
                paths.append(path)
                continue
            if special and token == "RECT" and tokens[index - 1] == "+":
                values = [int(value) / units for value in (tokens[index + 3], tokens[index + 4],
                                                           tokens[index + 7], tokens[index + 8])]
                shapes.append((tokens[index + 1], min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])))
                index += 10
                continue
            if special and token == "POLYGON" and tokens[index - 1] == "+":
                raise InputError(f"{name}: special net polygons are not read")
            index += 1
        yield name, use, paths, shapes


def read_def(path):
    text = open(path).read()
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units_match:
        raise InputError(f"{path}: no UNITS")
    units = float(units_match.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW")
    tracks = defaultdict(set)
    for axis, start, count, step, layers in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in layers.split():
            for number in range(int(count)):
                tracks[(layer, axis)].add((int(start) + number * int(step)) / units)
    return {"text": text, "units": units, "design": design.group(1) if design else "?", "rows": rows,
            "tracks": tracks}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def segments(path, vias, routing):
    """(layer, start, end) of each wire segment. A via between two points
    moves the path to its other metal."""
    found = []
    layer = path["layer"]
    previous = None
    for item in path["items"]:
        if item[0] == "via":
            if item[1] not in vias:
                raise InputError(f"via {item[1]} is defined in neither the LEF nor the DEF")
            metals = [shape[0] for shape in vias[item[1]] if shape[0] in routing and shape[0] != layer]
            if previous is not None and metals:
                layer = metals[0]
            continue
        if previous is not None:
            found.append((layer, previous, item[1:]))
        previous = item[1:]
    return found


def segment_rect(path, start, end):
    """Rectangle of a special wire segment, with flush ends unless extended."""
    half = path["width"] / 2
    (low, low_extension), (high, high_extension) = sorted(
        [((start[0], start[1]), start[2] or 0.0), ((end[0], end[1]), end[2] or 0.0)])
    if low[1] == high[1]:
        return (low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + half)
    if low[0] == high[0]:
        return (low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension)
    raise InputError(f"diagonal special wire on {path['layer']}")


def via_places(via):
    if not via["array"]:
        return [via["at"]]
    count_x, count_y, step_x, step_y = via["array"]
    return [(via["at"][0] + i * step_x, via["at"][1] + j * step_y)
            for i in range(count_x) for j in range(count_y)]


def merged(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def track_share(layer_name, layer, positions, shapes, region):
    """Blocked share of the track length of one layer inside a region."""
    horizontal = layer["direction"] == "HORIZONTAL"
    x0, y0, x1, y1 = region
    along_low, along_high = (x0, x1) if horizontal else (y0, y1)
    across_low, across_high = (y0, y1) if horizontal else (x0, x1)
    inside = [position for position in positions if across_low <= position <= across_high]
    if not inside or along_high <= along_low:
        raise InputError(f"no {layer_name} track in the region {region}")
    half_wire = layer["width"] / 2
    blocked = defaultdict(list)
    for left, bottom, right, top in shapes:
        low, high = (bottom, top) if horizontal else (left, right)
        start, end = (left, right) if horizontal else (bottom, top)
        gap = spacing(layer, max(min(right - left, top - bottom), layer["width"]), end - start)
        first = bisect.bisect_right(inside, low - gap - half_wire)
        last = bisect.bisect_left(inside, high + gap + half_wire)
        reach_low = max(start - gap, along_low)
        reach_high = min(end + gap, along_high)
        if reach_high <= reach_low:
            continue
        for index in range(first, last):
            blocked[index].append((reach_low, reach_high))
    blocked_length = sum(merged(intervals) for intervals in blocked.values())
    total = len(inside) * (along_high - along_low)
    return 100.0 * blocked_length / total, len(inside), sum(1 for intervals in blocked.values() if intervals)


def strap_groups(layer, straps, core):
    """Footprints of straps of one length, from half a gap before the first
    strap to half a gap after the last."""
    horizontal = layer["direction"] == "HORIZONTAL"
    groups = defaultdict(set)
    for left, bottom, right, top in straps:
        if horizontal:
            groups[(round(left, 3), round(right, 3))].add(round((bottom + top) / 2, 4))
        else:
            groups[(round(bottom, 3), round(top, 3))].add(round((left + right) / 2, 4))
    footprints = []
    for (start, end), centers in groups.items():
        centers = sorted(centers)
        if len(centers) < 2:
            continue
        half_gap = statistics.median(b - a for a, b in zip(centers, centers[1:])) / 2
        low = max(centers[0] - half_gap, core[1] if horizontal else core[0])
        high = min(centers[-1] + half_gap, core[3] if horizontal else core[2])
        start, end = max(start, core[0] if horizontal else core[1]), min(end, core[2] if horizontal else core[3])
        footprints.append(((start, low, end, high) if horizontal else (low, start, high, end), len(centers)))
    return footprints


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="layer use and grid track share of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="the stack's technology LEF, then the macros' LEFs")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()

    lines = []
    failures = []

    def out(text=""):
        lines.append(text)
        print(text)

    # Inputs
    try:
        for path in [args.def_file] + args.lef:
            if not os.path.isfile(path):
                raise InputError(f"missing file {path}")
        layers, lef_vias = read_lef(args.lef[0])
        sites, blocks = read_sizes(args.lef)
        design = read_def(args.def_file)
        units = design["units"]
        text = design["text"]
        vias = vias_from_def(text, units, lef_vias)
        routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
        cuts = [name for name, layer in layers.items() if layer["type"] == "CUT"]

        # Core: the rows and the macros
        core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
        for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise InputError(f"site {site} of the rows is in no LEF")
            x, y = int(x) / units, int(y) / units
            width = max(int(count_x) - 1, 0) * int(step_x) / units + sites[site][0]
            height = max(int(count_y) - 1, 0) * int(step_y) / units + sites[site][1]
            core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]
        components = section(text, "COMPONENTS")
        if components is None:
            raise InputError("no COMPONENTS section")
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                components):
            if master in blocks:
                width, height = blocks[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]

        # Signal wiring
        signal_length = defaultdict(float)
        supply_length = defaultdict(float)
        signal_vias = defaultdict(int)
        supply_vias = defaultdict(int)
        signal_wires = defaultdict(int)
        supply_wires = defaultdict(int)
        pin_shapes = defaultdict(int)
        above = defaultdict(int)
        supply_shapes = defaultdict(list)
        straps = defaultdict(list)
        routed_nets = 0

        # Shapes on layers that the stack does not have are counted, not drawn
        def off_stack(layer, count=1):
            if layer in routing or layer in cuts:
                return False
            if not above_top(layer):
                raise InputError(f"layer {layer} is in the DEF but not in the LEF")
            above[layer] += count
            return True

        def count_via_layers(name, count):
            for layer in {shape[0] for shape in vias.get(name, [])}:
                if above_top(layer):
                    above[layer] += count

        def cut_of(name):
            shapes = vias.get(name)
            if shapes is None:
                raise InputError(f"via {name} is defined in neither the LEF nor the DEF")
            found = [shape[0] for shape in shapes if shape[0] in cuts]
            return found[0] if found else "?"

        body = section(text, "NETS")
        if body is None:
            raise InputError("no NETS section")
        for name, use, paths, _ in read_wiring(body, units, special=False):
            if paths:
                routed_nets += 1
            for path in paths:
                if off_stack(path["layer"], max(len(path["items"]) - 1, 1)):
                    continue
                if path["layer"] not in routing:
                    raise InputError(f"net {name} is routed on {path['layer']}, not a routing layer of the LEF")
                for layer, start, end in segments(path, vias, routing):
                    signal_length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
                    signal_wires[layer] += 1
                for via in path["vias"]:
                    signal_vias[cut_of(via["name"])] += len(via_places(via))
                    count_via_layers(via["name"], len(via_places(via)))
        if routed_nets == 0:
            raise InputError("no net has routing: the DEF is not routed")

        # Supply wiring, and the shapes that block tracks
        body = section(text, "SPECIALNETS")
        if body is None:
            raise InputError("no SPECIALNETS section")
        for name, use, paths, rects in read_wiring(body, units, special=True):
            if use not in ("POWER", "GROUND"):
                continue
            for layer, *box in rects:
                if off_stack(layer):
                    continue
                supply_shapes[layer].append(tuple(box))
                supply_wires[layer] += 1
            for path in paths:
                if off_stack(path["layer"], max(len(path["items"]) - 1, 1)):
                    continue
                if path["layer"] not in routing:
                    raise InputError(f"supply net {name} is routed on {path['layer']}, not a routing layer")
                for layer, start, end in segments(path, vias, routing):
                    supply_length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
                    supply_wires[layer] += 1
                    box = segment_rect(path, start, end)
                    supply_shapes[layer].append(box)
                    if path["shape"] == "STRIPE" and path["width"] > layers[layer]["width"]:
                        straps[layer].append(box)
                for box in path["rects"]:
                    supply_shapes[path["layer"]].append(box)
                    supply_wires[path["layer"]] += 1
                for via in path["vias"]:
                    places = via_places(via)
                    supply_vias[cut_of(via["name"])] += len(places)
                    count_via_layers(via["name"], len(places))
                    for x, y in places:
                        for layer, left, bottom, right, top in vias[via["name"]]:
                            supply_shapes[layer].append((x + left, y + bottom, x + right, y + top))

        # Pins
        body = section(text, "PINS")
        for layer in re.findall(r"\+\s*LAYER\s+(\S+)", body or ""):
            if not off_stack(layer):
                pin_shapes[layer] += 1

        out(f"report_layers: layer use and grid track share of {design['design']}")
        out(f"  DEF {args.def_file}")
        out(f"  LEF {', '.join(args.lef)}")
        out(f"  core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {routed_nets} routed signal nets")
        out()
        out(METHOD)
        out()

        # Wire length and shapes by layer
        ordered_cuts = sorted(cuts, key=lambda name: [int(n) for n in re.findall(r"\d+", name)] or [0])
        ordered_routing = sorted(routing, key=lambda name: [int(n) for n in re.findall(r"\d+", name)] or [0])
        signal_total = sum(signal_length.values())
        out("Wire length and shapes by layer")
        out(f"  {'layer':<6} {'signal um':>11} {'share':>6} {'supply um':>11} {'signal wires':>13} "
            f"{'supply shapes':>14} {'pins':>5}")
        for layer in ordered_routing:
            share = 100.0 * signal_length[layer] / signal_total if signal_total else 0.0
            out(f"  {layer:<6} {signal_length[layer]:>11.1f} {share:>5.1f}% {supply_length[layer]:>11.1f} "
                f"{signal_wires[layer]:>13} {supply_wires[layer]:>14} {pin_shapes[layer]:>5}")
        out(f"  {'total':<6} {signal_total:>11.1f} {100.0 if signal_total else 0.0:>5.1f}% "
            f"{sum(supply_length.values()):>11.1f} {sum(signal_wires.values()):>13} "
            f"{sum(supply_wires.values()):>14} {sum(pin_shapes.values()):>5}")
        out()
        out(f"  {'cut':<6} {'signal vias':>11} {'supply vias':>13}")
        for cut in ordered_cuts:
            out(f"  {cut:<6} {signal_vias[cut]:>11} {supply_vias[cut]:>13}")
        out(f"  {'total':<6} {sum(signal_vias.values()):>11} {sum(supply_vias.values()):>13}")
        out()
        if above:
            out(f"  Shapes above M{TOP_METAL}: " + ", ".join(f"{layer} {count}" for layer, count in sorted(above.items())))
            failures.append(f"shapes above M{TOP_METAL}: "
                            + ", ".join(f"{count} on {layer}" for layer, count in sorted(above.items())))
        else:
            out(f"  Shapes above M{TOP_METAL}: none")
        out()

        # Track share of every region, the worst judged
        out("Grid track share in every region")
        out(f"  {'layer':<6} {'region':<44} {'tracks':>7} {'blocked':>8} {'share':>7} {'limit':>6}")
        for layer_name in sorted(LIMITS_PCT):
            if layer_name not in layers:
                raise InputError(f"the LEF has no layer {layer_name}")
            layer = layers[layer_name]
            axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
            positions = sorted(design["tracks"].get((layer_name, axis), ()))
            if not positions:
                raise InputError(f"the DEF has no {layer_name} tracks along {axis}")
            shapes = supply_shapes.get(layer_name, [])
            if not shapes:
                raise InputError(f"no supply shape on {layer_name}: the grid is missing from the DEF")
            limit = LIMITS_PCT[layer_name]
            regions = [("core", tuple(core))]
            for box, count in strap_groups(layer, straps.get(layer_name, []), core):
                regions.append((f"{count} straps over {box[0]:.1f}-{box[2]:.1f} x {box[1]:.1f}-{box[3]:.1f}", box))
            results = []
            for label, box in regions:
                share, tracks, hit = track_share(layer_name, layer, positions, shapes, box)
                results.append((share, label, tracks, hit))
            for share, label, tracks, hit in results[:1] + sorted(results[1:], reverse=True):
                verdict = "FAIL" if share > limit else "pass"
                out(f"  {layer_name:<6} {label:<44} {tracks:>7} {hit:>8} {share:>6.1f}% {limit:>5.0f}%  {verdict}")
            worst = max(results)
            if worst[0] > limit:
                failures.append(f"{layer_name} grid takes {worst[0]:.1f}% of its tracks ({worst[1]}), "
                                f"over {limit:g}%")
    except (InputError, OSError, ValueError, IndexError) as error:
        out(f"FAIL  report_layers: {error}")
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            open(args.report, "w").write("\n".join(lines) + "\n")
        return 2

    out()
    for failure in failures:
        out(f"FAIL  {failure}")
    if not failures:
        out(f"pass  grid track shares within their limits, no shape above M{TOP_METAL}")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        open(args.report, "w").write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
