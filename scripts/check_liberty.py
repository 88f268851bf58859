#!/usr/bin/env python3
# ==============================================================================
# check_liberty.py : block timing model against the block's ports
# ==============================================================================

import argparse
import os
import re
import statistics
import sys
import tomllib

HEADER = """\
/* ==============================================================================
   {name} : timing model of the routed {design} block at {corner}, func mode
   ==============================================================================
   Written by flow/timing_model.tcl and checked by scripts/check_liberty.py
   (make handoff) from the routed database and its extraction. The committed
   copy in views/ is replaced by make views after each new layout, never
   edited. */
"""

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"pass  {text}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ValueError(f"{path}: ends within a statement")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(unquote(word) for word in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [unquote(word) for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"{path}: unexpected '{token} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries, expected one")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        return []
    return [float(number) for row in values for number in row.split(",") if number.strip()]


def pins_of(cell):
    """Each pin with its direction, clock flag, capacitance and timing arcs."""
    pins = {}

    def add(group, direction):
        arcs = []
        for timing in group.named("timing"):
            delays = [table_values(table) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            arcs.append({"related": timing.attributes.get("related_pin"),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes,
                         "first": [values[0] for values in delays if values]})
        pins[group.args[0]] = {"direction": group.attributes.get("direction", direction),
                               "clock": group.attributes.get("clock") == "true",
                               "capacitance": group.attributes.get("capacitance"),
                               "arcs": arcs}

    for pin in cell.named("pin"):
        add(pin, None)
    for bus in cell.named("bus"):
        for pin in bus.named("pin"):
            add(pin, bus.attributes.get("direction"))
    return pins


# ------------------------------------------------------------------------------
# Expectations from the constraints and the sign-off configuration
# ------------------------------------------------------------------------------

def expectations(sdc_path, config_path):
    sdc = open(sdc_path).read()
    clocks = set(re.findall(r"^create_clock\b.*\[get_ports (\w+)\]\s*$", sdc, re.M))
    forwarded = set(re.findall(r"^create_generated_clock\b.*\[get_ports (\w+)\]\s*$", sdc, re.M))
    held = set(re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports (\w+)\]", sdc, re.M))
    if not clocks:
        raise ValueError(f"{sdc_path}: no clock on a port")

    config = tomllib.load(open(config_path, "rb"))
    unread, constant, resets = set(), set(), set()
    for entry in config.get("allow", []):
        names = set(entry.get("names", []))
        if entry.get("what") == "unread_input":
            unread |= names
        elif entry.get("what") == "constant_output":
            constant |= names
    for entry in config.get("crossing", []):
        if entry.get("scheme") == "reset":
            resets |= set(entry.get("from", []))
    return {"clocks": clocks, "forwarded": forwarded, "held": held,
            "untimed": unread | constant, "resets": resets}


def listed(name, names):
    """A port matches a name of its own or its bus."""
    return name in names or re.sub(r"\[\d+\]$", "", name) in names


def read_groups(path):
    groups = {}
    current = None
    for line in open(path):
        text = line.split("#", 1)[0].rstrip()
        if not text.strip():
            continue
        if text[0].isspace() and current:
            groups[current] += text.split()
        else:
            words = text.split()
            current = words[0]
            groups[current] = groups.get(current, []) + words[7:]
    return groups


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(library, corner, design, ports, expected, interfaces):
    name = library.args[0] if library.args else None
    if name != f"{design}_{corner}":
        fail(f"library {name}, not {design}_{corner}")
    cells = library.named("cell")
    if len(cells) != 1 or cells[0].args[:1] != [design]:
        fail(f"cells {[cell.args for cell in cells]}, expected {design} alone")
        return
    cell = cells[0]
    if float(cell.attributes.get("area", 0)) <= 0:
        fail("the cell has no area")
    pins = pins_of(cell)

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        fail(f"pins: {len(missing)} ports have no pin, such as {missing[0]}")
    if extra:
        fail(f"pins: {len(extra)} pins are no port of the abstract, such as {extra[0]}")
    without = sorted(pin for pin, data in pins.items() if data["capacitance"] is None or
                     (data["direction"] == "input" and float(data["capacitance"]) <= 0))
    if without:
        fail(f"capacitance: {len(without)} pins have none, such as {without[0]}")
    elif not (missing or extra):
        passed(f"pins: all {len(ports)} ports, each with its capacitance")

    clocks = expected["clocks"]
    wrong = []
    counts = {}
    for pin, data in sorted(pins.items()):
        kinds = {(arc["related"], arc["type"]) for arc in data["arcs"]}
        related = {arc["related"] for arc in data["arcs"] if arc["related"]}
        interface = next((group for group, buses in interfaces.items() if listed(pin, buses)), "other")
        tally = counts.setdefault(interface, {"setup": 0, "hold": 0, "output": 0})
        if pin in clocks:
            if not data["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= {k for _, k in kinds}:
                wrong.append(f"{pin} is no clock with tree delays")
            continue
        if pin in expected["forwarded"]:
            if not data["clock"] or not any(r in clocks and k == "combinational" for r, k in kinds):
                wrong.append(f"{pin} has no arrival from a clock pin")
            continue
        if listed(pin, expected["held"]) or listed(pin, expected["untimed"]):
            continue
        gated = listed(pin, expected["reset_gated"])
        stray = related - clocks - (expected["resets"] if gated else set())
        if stray:
            wrong.append(f"{pin} has arcs from {', '.join(sorted(stray))}")
        if data["direction"] == "input":
            setup = any(r in clocks and k == "setup_rising" for r, k in kinds)
            hold = any(r in clocks and k == "hold_rising" for r, k in kinds)
            tally["setup"] += setup
            tally["hold"] += hold
            if not setup:
                wrong.append(f"{pin} has no setup check")
            if not hold and pin not in expected["resets"]:
                wrong.append(f"{pin} has no hold check")
        elif data["direction"] == "output":
            launch = any(r in clocks and k == "rising_edge" for r, k in kinds)
            tally["output"] += launch
            if not launch:
                wrong.append(f"{pin} has no clock-to-output arc")
            if gated and not related & expected["resets"]:
                wrong.append(f"{pin} has no arc from {' or '.join(sorted(expected['resets']))}")
    if wrong:
        fail(f"arcs: {len(wrong)} ports lack theirs, such as {'; '.join(wrong[:4])}")
    else:
        passed(f"arcs: against {', '.join(sorted(clocks))}, held and unread ports aside, at "
               f"{library.attributes.get('nom_voltage', '?')} V and {library.attributes.get('nom_temperature', '?')} C")
        for interface, tally in counts.items():
            print(f"      {interface:<10} {tally['setup']:>4} setup, {tally['hold']:>4} hold, "
                  f"{tally['output']:>4} clock-to-output")
        for forwarded in sorted(expected["forwarded"]):
            delays = [value for arc in pins[forwarded]["arcs"] if not arc["early"] for value in arc["first"]]
            print(f"      {forwarded} arrives {min(delays):.1f} to {max(delays):.1f} ps after its clock pin "
                  f"at the least slew and load")


def mean_delays(path):
    """Mean of the first entry of every late delay arc: clock to output,
    forwarded clock and clock tree."""
    cell = parse_liberty(path).named("cell")[0]
    values = [value for data in pins_of(cell).values() for arc in data["arcs"]
              if arc["type"] in ("rising_edge", "combinational", "max_clock_tree_path") and not arc["early"]
              for value in arc["first"]]
    if not values:
        raise ValueError(f"{path}: no delay arc")
    return statistics.mean(values)


def main():
    parser = argparse.ArgumentParser(description="block timing model against the block's ports")
    parser.add_argument("--lib", help="model as written by the router")
    parser.add_argument("--corner")
    parser.add_argument("--abstract", help="the block's LEF abstract, for its ports")
    parser.add_argument("--sdc", default="constraints/rxb_func.sdc", help="the mode's constraints")
    parser.add_argument("--config", default="signoff/rxb.toml", help="sign-off configuration, for its exceptions")
    parser.add_argument("--pins", default="flow/pins.tbl", help="pin table, for the interfaces")
    parser.add_argument("--out", help="model with the project's header, written only if every check passes")
    parser.add_argument("--reset-gated", nargs="*", default=[], metavar="PORT",
                        help="outputs that the reset inputs hold low, whose model must have arcs from them")
    parser.add_argument("--order", nargs="+", metavar="LIB",
                        help="models from the slowest corner to the fastest, whose delays must fall in that order")
    args = parser.parse_args()

    if args.order:
        try:
            means = [(path, mean_delays(path)) for path in args.order]
        except (ValueError, OSError, IndexError) as error:
            fail(f"unreadable model: {error}")
            return 1
        text = ", ".join(f"{os.path.basename(path)} {mean:.1f} ps" for path, mean in means)
        if all(first[1] > second[1] for first, second in zip(means, means[1:])):
            passed(f"corners: mean delay falls from slow to fast ({text})")
            return 0
        fail(f"corners: mean delay does not fall from slow to fast ({text})")
        return 1

    if not (args.lib and args.corner and args.abstract):
        parser.error("--lib, --corner and --abstract are needed unless --order is given")
    for path in (args.lib, args.abstract, args.sdc, args.config, args.pins):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
            return 1
    try:
        library = parse_liberty(args.lib)
        expected = expectations(args.sdc, args.config)
        expected["reset_gated"] = set(args.reset_gated)
        interfaces = read_groups(args.pins)
        abstract = open(args.abstract).read()
        design = re.search(r"^MACRO\s+(\S+)", abstract, re.M).group(1)
        ports = {name for name, use in re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:.*\n)*?\s*USE\s+(\w+)", abstract, re.M)
                 if use not in ("POWER", "GROUND")}
    except (ValueError, OSError, AttributeError, tomllib.TOMLDecodeError) as error:
        fail(f"unreadable input: {error}")
        return 1
    print(f"check_liberty: {args.lib} at {args.corner}, ports of {args.abstract}")
    check(library, args.corner, design, ports, expected, interfaces)
    print(f"check_liberty: {len(failures)} failed")
    if failures:
        return 1

    if args.out:
        body = [line for line in open(args.lib).read().splitlines(keepends=True) if not line.startswith("/*")]
        with open(args.out, "w") as out:
            out.write(HEADER.format(name=os.path.basename(args.out), design=design, corner=args.corner) + "".join(body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
