#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = (0.44, 0.60)          # cells and macros over the core, planned 0.52
ASPECT = (1.45, 1.55)               # core width over height
TRACK_SHARE = {"M6": 0.20, "M7": 0.30}
TOP_LAYER = 7                       # M7
PIN_SPACING_TRACKS = 2              # least step between neighbouring pins
M4_PITCH = 0.048
POOL_ORIENTATIONS = ("FS", "S")     # MX (pins west) then R180 (pins east), west to east
LINK_ORIENTATIONS = ("N", "FN")     # R0 then MY, back to back
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")

failures = []
notes = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"pass  {text}")


def note(text):
    notes.append(text)
    print(f"note  {text}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(paths):
    """Settings of the flow, a later file overriding an earlier one"""
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value
    return settings


def read_pin_table(path):
    """Groups of the pin table: interface, edge, layer, reference, stretch,
    spacing rule and buses in order."""
    groups = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].rstrip()
        if not text.strip():
            continue
        if text[0].isspace():
            if not groups:
                raise ValueError(f"{path}:{number}: a continued line before any row")
            groups[-1]["buses"] += text.split()
            continue
        words = text.split()
        if len(words) < 8:
            raise ValueError(f"{path}:{number}: a row without ports")
        interface, edge, layer, reference, start, end, spacing = words[:7]
        if edge not in ("west", "east", "south", "north") or reference not in ("core", "channel") \
                or spacing != "even":
            raise ValueError(f"{path}:{number}: unknown edge, reference or spacing rule")
        groups.append({"interface": interface, "edge": edge, "layer": layer, "reference": reference,
                       "from": float(start), "to": float(end), "buses": words[7:]})
    if not groups:
        raise ValueError(f"{path}: no pin group")
    return groups


def read_lef(paths):
    sizes, classes, layers = {}, {}, {}
    for path in paths:
        macro, layer = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif not macro and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {}
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] in ("PITCH", "WIDTH", "DIRECTION", "TYPE"):
                layers[layer][words[0]] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) >= 3:
                layers[layer].setdefault("WIDE", words[2])
        # wide-metal spacing from the spacing tables
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\w+)\s*$(.*?)^END \1", text, re.M | re.S):
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+[\d.]+\s+WIDTH\s+[\d.]+\s+([\d.]+)", body)
            if table and name in layers:
                layers[name]["WIDE_SPACING"] = table.group(1)
    return sizes, classes, layers


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        if match:
            pins[match.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / units if place else None,
                "y": float(place.group(3)) / units if place else None,
                "direction": direction.group(1) if direction else None,
                "supply": "USE POWER" in entry or "USE GROUND" in entry,
            }

    special = []
    for entry in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            layer, width, shape, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            special.append({"net": match.group(1), "layer": layer, "width": float(width) / units,
                            "shape": shape, "x0": float(x0) / units, "y0": float(y0) / units,
                            "x1": float(x1) / units, "y1": float(y1) / units})
        for via in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\([^)]*\)\s+(\w+)", entry):
            special.append({"net": match.group(1), "layer": via.group(1), "via": via.group(2)})

    nets = {}
    wired_layers = defaultdict(int)
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            wired_layers[layer] += 1

    return {"die": die, "components": components, "pins": pins, "special": special,
            "nets": nets, "wired_layers": wired_layers}


def layer_number(name):
    match = re.match(r"^[MV](\d+)$", name or "")
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(design, settings):
    margin = float(settings["core_margin"])
    core = (margin, margin,
            margin + int(settings["core_sites"]) * 0.054,
            margin + int(settings["core_rows"]) * 0.27)
    die = design["die"]
    expected_die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    if any(abs(a - b) > 0.002 for a, b in zip(die, expected_die)):
        fail(f"outline: die {die} is not the core of the settings with its margin {expected_die}")
    else:
        passed(f"outline: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, die as the settings give")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if ASPECT[0] <= aspect <= ASPECT[1]:
        passed(f"aspect: {aspect:.3f} (target 1.5)")
    else:
        fail(f"aspect: {aspect:.3f}, outside {ASPECT}")
    return core


def check_utilization(design, sizes, classes, core, settings):
    low, high = (float(value) for value in settings.get("utilization_range", " ".join(map(str, UTILIZATION))).split())
    area = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        master = component["master"]
        if component["status"] == "UNPLACED":
            unplaced += 1
        if master not in sizes:
            fail(f"utilization: no LEF size for {master}")
            return
        if classes.get(master, "").startswith("CORE WELLTAP") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    if unplaced:
        fail(f"placement: {unplaced} instances are not placed")
    if low <= share <= high:
        passed(f"utilization: {100 * share:.1f}% of the core in cells and macros (from {100 * low:.0f} "
               f"to {100 * high:.0f}%)")
    else:
        fail(f"utilization: {100 * share:.1f}% of the core in cells and macros, outside "
             f"{100 * low:.0f} to {100 * high:.0f}%")


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(design, sizes, settings, core):
    pool_master = settings["pool_master"]
    link_master = settings["link_master"]
    pool = [(name, c) for name, c in design["components"].items() if c["master"] == pool_master]
    link = [(name, c) for name, c in design["components"].items() if c["master"] == link_master]
    if len(pool) != 8 or len(link) != 2:
        fail(f"macros: {len(pool)} {pool_master} and {len(link)} {link_master}, expected 8 and 2")
        return []
    macros = pool + link
    for name, component in macros:
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macros: {name} is {component['status']}, not fixed")
        box = box_of(component, sizes)
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"macros: {name} lies outside the core")

    # Pool: one row at the core's north edge, or less than an M4 pitch below it
    # where the pins' tracks need that, in pairs MX then R180
    pool.sort(key=lambda item: item[1]["x"])
    tops = {round(box_of(c, sizes)[3], 3) for _, c in pool}
    if len(tops) != 1 or not 0.0 <= core[3] - next(iter(tops)) < M4_PITCH - 1e-3:
        fail(f"macros: the pool row is not flush with the core's north edge (tops {sorted(tops)})")
    wrong = [f"{name} {c['orient']}" for index, (name, c) in enumerate(pool)
             if c["orient"] != POOL_ORIENTATIONS[index % 2]]
    if wrong:
        fail(f"macros: pool orientation, expected MX (FS) then R180 (S) in each pair: {', '.join(wrong)}")
    else:
        passed("macros: eight pool macros in one row at the north edge, MX and R180 in each pair")
    gap = float(settings["pair_gap"])
    for index in range(0, 8, 2):
        first, second = box_of(pool[index][1], sizes), box_of(pool[index + 1][1], sizes)
        if abs(second[0] - first[2] - gap) > 0.06:
            fail(f"macros: the halves {pool[index][0]} and {pool[index + 1][0]} stand "
                 f"{second[0] - first[2]:.3f} um apart, not {gap} um")
    edges = [core[0]] + [value for index in range(0, 8, 2)
                         for value in (box_of(pool[index][1], sizes)[0], box_of(pool[index + 1][1], sizes)[2])] + [core[2]]
    channels = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
    print(f"      channels: {', '.join(f'{width:.2f}' for width in channels)} um")
    channel_min = float(settings.get("channel_min", 20.0))
    if min(channels) < channel_min:
        fail(f"macros: a channel is {min(channels):.2f} um wide, under {channel_min:g} um")

    # Link macros: back to back, pins outward, in the logic band
    link.sort(key=lambda item: item[1]["x"])
    orientations = tuple(c["orient"] for _, c in link)
    if orientations != LINK_ORIENTATIONS:
        fail(f"macros: link macros are {orientations}, expected R0 (N) then MY (FN)")
    else:
        passed("macros: link macros back to back, R0 and MY")

    boxes = [(name, box_of(c, sizes)) for name, c in macros]
    for index, (first, one) in enumerate(boxes):
        for second, two in boxes[index + 1:]:
            if min(one[2], two[2]) - max(one[0], two[0]) > 1e-3 and min(one[3], two[3]) - max(one[1], two[1]) > 1e-3:
                fail(f"macros: {first} and {second} overlap")
    return boxes


def report_band(design, sizes, classes, settings, boxes, core):
    """Share of the logic band's rows that cells and taps fill, outside the macros' halos"""
    halo = float(settings["macro_halo"])
    pool_bottom = min(box[1] for name, box in boxes if design["components"][name]["master"] == settings["pool_master"])
    free = (core[2] - core[0]) * (pool_bottom - halo - core[1])
    for name, box in boxes:
        if design["components"][name]["master"] == settings["link_master"]:
            free -= (box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo)
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in (settings["pool_master"], settings["link_master"]) or master.startswith(("FILLER", "DECAP")):
            continue
        if master in sizes and component["status"] != "UNPLACED" and component["y"] < pool_bottom:
            area += sizes[master][0] * sizes[master][1]
    print(f"info  band: cells and taps fill {100 * area / free:.1f}% of the logic band's rows outside the macros' "
          f"halos ({area:.0f} of {free:.0f} um2)")


def check_keepouts(design, sizes, settings, boxes):
    halo = float(settings["macro_halo"])
    pool_bottom = min(box[1] for name, box in boxes
                      if design["components"][name]["master"] == settings["pool_master"])
    inside = []
    band = []
    for name, component in design["components"].items():
        if component["master"] in (settings["pool_master"], settings["link_master"]) or component["x"] is None:
            continue
        box = box_of(component, sizes)
        if box[3] > pool_bottom - halo + 1e-3:
            band.append(name)
            continue
        for macro, macro_box in boxes:
            if (box[0] < macro_box[2] + halo - 1e-3 and box[2] > macro_box[0] - halo + 1e-3 and
                    box[1] < macro_box[3] + halo - 1e-3 and box[3] > macro_box[1] - halo + 1e-3):
                inside.append(f"{name} at {macro}")
                break
    if band:
        fail(f"keep-outs: {len(band)} cells in the pool band or its halo, such as {band[0]}")
    if inside:
        fail(f"keep-outs: {len(inside)} cells within {halo} um of a macro, such as {inside[0]}")
    if not band and not inside:
        passed(f"keep-outs: no cell in the pool band or within {halo} um of a macro")


def edge_of(pin, die):
    for edge, distance in (("west", pin["x"] - die[0]), ("east", die[2] - pin["x"]),
                           ("south", pin["y"] - die[1]), ("north", die[3] - pin["y"])):
        if abs(distance) < 0.5:
            return edge
    return None


def check_pins(design, layers, groups, core, boxes, settings):
    """Every signal pin on the edge, layer and stretch of its group in the pin
    table, in the table's order and at its even spacing."""
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    pool = sorted(box for name, box in boxes if design["components"][name]["master"] == settings["pool_master"])
    channel = None
    if len(pool) == 8:
        edges = [core[0]] + [value for index in range(0, 8, 2) for value in (pool[index][0], pool[index + 1][2])]
        edges.append(core[2])
        channels = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)]
        channel = channels[len(channels) // 2]

    wrong = []
    order = []
    spacing = []
    grouped = {}
    absent = []
    for group in groups:
        names = []
        complete = True
        for bus in group["buses"]:
            bits = sorted((int(match.group(1)), name) for name in signal_pins
                          for match in [re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)] if match)
            found = ([(-1, bus)] if bus in signal_pins else []) + bits
            if not found:
                absent.append(bus)
                complete = False
            names += [name for _, name in found]
        for name in names:
            grouped[name] = group["interface"]

        if group["reference"] == "core":
            origin = core[1] if group["edge"] in ("west", "east") else core[0]
            low, high = origin + group["from"], origin + group["to"]
        elif channel is not None:
            low, high = channel[0] + group["from"], channel[1] - group["to"]
        else:
            wrong.append(f"{group['interface']}: no pool row, so no middle channel")
            continue
        pitch = float(layers.get(group["layer"], {}).get("PITCH", 0.0))
        if not pitch:
            wrong.append(f"{group['interface']}: layer {group['layer']} has no pitch in the LEF")
            continue

        placed = []
        for name in names:
            pin = signal_pins[name]
            if pin["x"] is None:
                wrong.append(f"{name} not placed")
                continue
            edge = edge_of(pin, die)
            along = pin["y"] if group["edge"] in ("west", "east") else pin["x"]
            if edge != group["edge"]:
                wrong.append(f"{name} on the {edge} edge, not {group['edge']} ({group['interface']})")
            elif pin["layer"] != group["layer"]:
                wrong.append(f"{name} on {pin['layer']}, not {group['layer']} ({group['interface']})")
            elif not low - pitch <= along <= high + pitch:
                wrong.append(f"{name} at {along:.3f} um, outside {low:.3f} to {high:.3f} um ({group['interface']})")
            else:
                placed.append((name, along))

        # Order and even spacing hold among the pins on their own edge
        for (first, first_at), (second, second_at) in zip(placed, placed[1:]):
            if second_at <= first_at:
                order.append(f"{second} at {second_at:.3f} um lies before {first} at {first_at:.3f} um")
            elif second_at - first_at < PIN_SPACING_TRACKS * pitch - 1e-3:
                spacing.append(f"{first} and {second} {second_at - first_at:.3f} um apart, "
                               f"under {PIN_SPACING_TRACKS} tracks")
        if complete and len(names) > 1 and len(placed) == len(names):
            step = (high - low) / (len(names) - 1)
            for index, (name, along) in enumerate(placed):
                if abs(along - (low + index * step)) > pitch / 2 + 1e-3:
                    spacing.append(f"{name} at {along:.3f} um, not on the even step of {step:.3f} um "
                                   f"from {low:.3f} um ({group['interface']})")
                    break

    outside = sorted(name for name in signal_pins if name not in grouped)
    if absent:
        fail(f"pins: {len(absent)} ports of the pin table are not in the layout, such as {', '.join(absent[:3])}")
    if outside:
        fail(f"pins: {len(outside)} ports are in no group of the pin table, such as {', '.join(outside[:3])}")
    if wrong:
        fail(f"pins: {len(wrong)} misplaced, such as {'; '.join(wrong[:5])}")
    if order:
        fail(f"pins: pin order breaks the pin table, such as {'; '.join(order[:3])} ({len(order)} in all)")
    if spacing:
        fail(f"pins: pin spacing breaks the even rule, such as {'; '.join(spacing[:3])} ({len(spacing)} in all)")
    if not (absent or outside or wrong or order or spacing):
        counts = defaultdict(int)
        for group in groups:
            counts[group["interface"]] = sum(1 for name, interface in grouped.items() if interface == group["interface"])
        passed(f"pins: {len(signal_pins)} in the order, layer and spacing of the pin table "
               f"({', '.join(f'{name} {count}' for name, count in counts.items())})")


def check_layers(design, layers, settings):
    above = [name for name, layer in layers.items()
             if layer.get("TYPE") in ("ROUTING", "CUT") and (layer_number(name) or 0) > TOP_LAYER - (name.startswith("V"))]
    if above:
        fail(f"layers: the technology LEF has layers above M7: {', '.join(above)}")
    used = {item["layer"] for item in design["special"]}
    used |= set(design["wired_layers"])
    used |= {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    high = sorted(name for name in used if (layer_number(name) or 0) > TOP_LAYER)
    if high:
        fail(f"layers: shapes above M7 on {', '.join(high)}")
    signal = settings["signal_layers"]
    if signal != "M2-M7":
        fail(f"layers: signal routing on {signal}, not M2-M7")
    if not above and not high and signal == "M2-M7":
        passed(f"layers: signals on {signal}, nothing above M7 in the LEF or the layout")


def check_tracks(design, layers, boxes, core):
    for layer, limit in TRACK_SHARE.items():
        straps = [item for item in design["special"] if item.get("layer") == layer and "width" in item
                  and item["shape"] == "STRIPE" and item["width"] > float(layers[layer]["WIDTH"])]
        if not straps:
            fail(f"tracks: no {layer} straps")
            continue
        pitch = float(layers[layer]["PITCH"])
        minimum = float(layers[layer]["WIDTH"])
        spacing = float(layers[layer].get("WIDE_SPACING", minimum))
        widths = sorted({round(item["width"], 3) for item in straps})

        # A strap blocks every track whose wire would come within the wide
        # spacing of it.
        reach = max(widths) / 2 + spacing + minimum / 2
        per_strap = 2 * int((reach - 1e-6) // pitch) + 1
        if layers[layer]["DIRECTION"] == "VERTICAL":
            centers = {round(item["x0"], 4) for item in straps}
            low, high = core[0], core[2]
            where = "across the core"
        else:
            # M6 straps lie over the macros alone: counted across a pool macro
            low, high = max((box for _, box in boxes), key=lambda box: box[3] - box[1])[1::2]
            centers = {round(item["y0"], 4) for item in straps if low <= item["y0"] <= high}
            where = "across a pool macro"
        tracks = (high - low) / pitch
        blocked = len(centers) * per_strap
        share = blocked / tracks
        text = (f"{layer} straps of {', '.join(str(width) for width in widths)} um block {blocked} of "
                f"{tracks:.0f} tracks {where}, {100 * share:.1f}% (at most {100 * limit:.0f}%)")
        if share <= limit:
            passed(f"tracks: {text}")
        else:
            fail(f"tracks: {text}")


def check_scan(design, settings):
    components = design["components"]
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c["master"]))
    scan = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    if plain:
        fail(f"scan: {len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    else:
        passed(f"scan: all {len(scan)} flip-flops are scan flip-flops")

    # Nets seen through buffers and inverters: the scan inputs that a net
    # reaches, and the ports that it drives
    buffers = {name for name, c in components.items() if re.match(r"^(BUF|HB|INV|CKINV)", c["master"])}
    sinks = defaultdict(list)
    qn_net = {}
    buffer_output = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            elif inst in scan and pin == "QN":
                qn_net[inst] = net
            elif inst in buffers and pin == "Y":
                buffer_output[inst] = net
            else:
                sinks[net].append((inst, pin))

    def reach(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in sinks.get(net, []):
            if inst in scan and pin == "SI":
                found.append(inst)
            elif inst in buffers and pin == "A" and inst not in seen:
                seen.add(inst)
                found += reach(buffer_output.get(inst), seen)
        return found

    def drives_port(net, port, depth=0):
        if port_net.get(port) == net:
            return True
        return depth < 8 and any(drives_port(buffer_output.get(inst), port, depth + 1)
                                 for inst, pin in sinks.get(net, []) if inst in buffers and pin == "A")

    chains = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    heads = [reach(port_net.get(f"scan_in[{index}]")) for index in range(chains)]
    if not any(heads):
        looped = sum(1 for inst in scan if inst in reach(qn_net.get(inst)))
        note(f"scan chains not judged: not stitched yet ({looped} of {len(scan)} scan inputs read their own output)")
        return

    lengths = []
    seen = set()
    for index, head in enumerate(heads):
        if len(head) != 1:
            fail(f"scan: scan_in[{index}] reaches {len(head)} scan inputs, not one")
            lengths.append(0)
            continue
        inst, last, length = head[0], None, 0
        while inst and inst not in seen:
            seen.add(inst)
            length += 1
            last = inst
            following = reach(qn_net.get(inst))
            if len(following) > 1:
                fail(f"scan: {inst} feeds {len(following)} scan inputs")
            inst = following[0] if following else None
        lengths.append(length)
        if last is None or not drives_port(qn_net.get(last), f"scan_out[{index}]"):
            fail(f"scan: chain {index} does not end on scan_out[{index}]")
        elif fnmatch.fnmatchcase(last, settings["sync_first_stage"]):
            fail(f"scan: chain {index} ends on a synchronizer's first stage {last}")
    if len(seen) != len(scan):
        fail(f"scan: {len(scan) - len(seen)} scan flip-flops are on no chain")
    if max(lengths) > limit:
        fail(f"scan: a chain holds {max(lengths)} flip-flops, over {limit}")
    elif min(lengths) > 0:
        passed(f"scan: {chains} chains of {min(lengths)} to {max(lengths)} flip-flops (at most {limit}), "
               f"none ending on a synchronizer's first stage")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="placed design against floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", help="settings files, later ones overriding")
    parser.add_argument("--pins", default="flow/pins.tbl", help="pin table of the floorplan")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first; the kit's cell and SRAM LEFs are added")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef + [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
    args.settings = args.settings or ["flow/settings.tcl"]
    for path in lefs + [args.def_file, args.pins] + args.settings:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
            return 1

    settings = read_settings(args.settings)
    try:
        groups = read_pin_table(args.pins)
    except ValueError as error:
        fail(f"pins: {error}")
        return 1
    sizes, classes, layers = read_lef(lefs)
    design = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file}, {len(design['components'])} instances, {len(design['pins'])} pins")

    core = check_outline(design, settings)
    check_utilization(design, sizes, classes, core, settings)
    boxes = check_macros(design, sizes, settings, core)
    if boxes:
        check_keepouts(design, sizes, settings, boxes)
        report_band(design, sizes, classes, settings, boxes, core)
    check_pins(design, layers, groups, core, boxes, settings)
    check_layers(design, layers, settings)
    if boxes:
        check_tracks(design, layers, boxes, core)
    check_scan(design, settings)

    print(f"check_floorplan: {len(failures)} failed, {len(notes)} not judged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
