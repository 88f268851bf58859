#!/usr/bin/env python3
# ==============================================================================
# make_stack.py : ASAP7 stack cut down to M7
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Layers above M7. V9 and Pad only join M9, so they go with it.
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS = {75, 80, 85, 90, 95}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
RULES = "rcx_patterns.rules"
LYT = "KLayout/asap7.lyt"
LYP = "KLayout/asap7.lyp"

OUT_LEF = "asap7_tech_m7.lef"
OUT_RC = "setRC_m7.tcl"
OUT_LYT = "asap7_m7.lyt"
OUT_LYP = "asap7_m7.lyp"
OUT_MAP = "asap7_m7.map"
OUT_RULES = "rcx_m7.rules"

# Routing layers kept, by number in the extraction rules
KEPT_METALS = 7


def fail(message):
    sys.exit(f"make_stack: {message}")


def named(text, names):
    pattern = r"\b(" + "|".join(re.escape(name) for name in names) + r")\b"
    return re.search(pattern, text) is not None


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def cut_lef(text):
    lines = text.splitlines(keepends=True)
    out = []
    dropped = []
    index = 0
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(\s+\w+)*\s*$")
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        block = [lines[index]]
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            block.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"no END for {kind} {name} in the technology LEF")
        block.append(lines[index])
        index += 1
        if kind == "LAYER":
            drop = name in REMOVED
        else:
            used = [re.match(r"^\s*LAYER\s+(\S+)\s*;", line) for line in block]
            drop = any(found and found.group(1) in REMOVED for found in used)
        if drop:
            dropped.append(f"{kind} {name}")
        else:
            out.append("".join(block))
    layers = [item.split()[1] for item in dropped if item.startswith("LAYER")]
    if sorted(layers) != sorted(REMOVED):
        fail(f"the kit's LEF no longer holds the expected layers: found {layers}")
    result = "".join(out)
    code = "\n".join(line.split("#")[0] for line in result.splitlines())
    if named(code, REMOVED):
        fail("a removed layer is still named in the technology LEF")
    return result, dropped


# ------------------------------------------------------------------------------
# RC settings
# ------------------------------------------------------------------------------

def cut_rc(text):
    out = []
    dropped = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in REMOVED:
            dropped.append(line.strip())
            continue
        out.append(line)
    result = "".join(out)
    for layer in [f"M{number}" for number in range(1, 8)]:
        if f"-layer {layer} " not in result:
            fail(f"RC settings lack {layer}")
    return result, dropped


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

# A table starts with its "Metal N ..." line and runs to the next one. Tables
# of a removed metal, or against one above or below it, are dropped.
def cut_rules(text):
    lines = text.splitlines(keepends=True)
    counts = [line for line in lines if line.startswith("LayerCount")]
    if len(counts) != 1 or int(counts[0].split()[1]) <= KEPT_METALS:
        fail("the extraction rules have no layer count above M7")
    out = []
    dropped = 0
    keep = True
    for line in lines:
        if line.startswith("LayerCount"):
            out.append(f"LayerCount {KEPT_METALS}\n")
            continue
        if line.startswith("Metal "):
            numbers = [int(word) for word in line.split()[1:] if word.isdigit()]
            keep = all(number <= KEPT_METALS for number in numbers)
            dropped += not keep
        elif line.startswith("END DensityModel"):
            keep = True
        if keep:
            out.append(line)
    result = "".join(out)
    for line in result.splitlines():
        if line.startswith("Metal ") and any(
                int(word) > KEPT_METALS for word in line.split()[1:] if word.isdigit()):
            fail(f"the cut extraction rules still name a removed metal: {line}")
    if dropped == 0:
        fail("no table was removed from the extraction rules")
    return result, dropped


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

def cut_lyt(text, tech_lef, lyp_name):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip()
        return name.split(".")[0] not in REMOVED

    def cut_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        kept = [entry for entry in entries if keep_entry(entry)]
        return "layer_map(" + ";".join(kept) + ")"

    result = re.sub(r"layer_map\(([^)]+)\)", cut_map, text)
    result = "".join(
        line for line in result.splitlines(keepends=True)
        if not (re.search(r"<connection>", line) and named(line, REMOVED))
        and not (re.search(r"<symbols>", line) and named(line.split("=")[0], REMOVED)))
    result = re.sub(r"<lef-files>[^<]*</lef-files>",
                    f"<lef-files>{tech_lef}</lef-files>", result)
    result = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                    f"<layer-properties_file>{lyp_name}</layer-properties_file>", result)
    result = re.sub(r"<base-path>[^<]*</base-path>",
                    f"<base-path>{Path(tech_lef).parent}</base-path>", result)
    result = re.sub(r"<name>[^<]*</name>", "<name>ASAP7 M7</name>", result, count=1)
    if named(re.sub(r"<lef-files>[^<]*</lef-files>", "", result), ["M8", "M9", "V7", "V8", "V9"]):
        fail("a removed layer is still named in the KLayout technology")
    return result


def cut_lyp(text):
    blocks = re.split(r"(?=<properties>)", text)
    kept = []
    dropped = 0
    for block in blocks:
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if block.startswith("<properties>") and source and int(source.group(1)) in REMOVED_GDS:
            dropped += 1
            tail = block.split("</properties>", 1)
            kept.append(tail[1] if len(tail) == 2 else "")
            continue
        kept.append(block)
    if dropped == 0:
        fail("no layer properties were removed")
    return "".join(kept), dropped


def layer_map(lyt_text):
    match = re.search(r"<lefdef>.*?layer_map\(([^)]+)\)", lyt_text, re.S)
    if not match:
        fail("no LEF/DEF layer map in the KLayout technology")
    rows = []
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        name, numbers = [part.strip() for part in entry.split(":")]
        layer, datatype = numbers.split("/")
        rows.append(f"{name:<12} {layer:>4} {datatype:>4}\n")
    return "".join(rows)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ASAP7 stack cut down to M7")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/stack")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in (TECH_LEF, SET_RC, RULES, LYT, LYP):
        if not (platform / name).is_file():
            fail(f"missing {platform / name}")

    lef, lef_dropped = cut_lef((platform / TECH_LEF).read_text())
    rc, rc_dropped = cut_rc((platform / SET_RC).read_text())
    rules, rules_dropped = cut_rules((platform / RULES).read_text())
    tech_path = (out / OUT_LEF).resolve()
    lyt = cut_lyt((platform / LYT).read_text(), str(tech_path), OUT_LYP)
    lyp, lyp_dropped = cut_lyp((platform / LYP).read_text())

    (out / OUT_LEF).write_text(lef)
    (out / OUT_RC).write_text(rc)
    (out / OUT_RULES).write_text(rules)
    (out / OUT_LYT).write_text(lyt)
    (out / OUT_LYP).write_text(lyp)
    (out / OUT_MAP).write_text(layer_map(lyt))

    print(f"make_stack: {out / OUT_LEF}: removed {', '.join(lef_dropped)}")
    print(f"make_stack: {out / OUT_RC}: removed {len(rc_dropped)} lines")
    print(f"make_stack: {out / OUT_RULES}: removed {rules_dropped} tables")
    print(f"make_stack: {out / OUT_LYP}: removed {lyp_dropped} layer entries")


if __name__ == "__main__":
    main()
