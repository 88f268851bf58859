#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py : constraints by mode for integration and the models
# ==============================================================================

import argparse
import os
import re
import sys

MODES = ("func", "shift")
ENVIRONMENT = "rxb_environment.sdc"
HELPER = re.compile(r"^\s*source\s+/\S+\s*$", re.M)
INCLUDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
CHIP_SETTINGS = ("set_clock_uncertainty", "set_timing_derate")
DRIVER = re.compile(r"^[ \t]*set_driving_cell\b.*\n", re.M)

VIEW_HEADER = """\
# ==============================================================================
# rxb_{mode}.sdc : {mode} mode constraints of rxb for integration
# ==============================================================================
#
# Written by scripts/handoff_sdc.py (make handoff) from {constraints}/rxb_{mode}.sdc
# and {constraints}/{environment}. Rebuild it rather than edit it.
#
# The block's clocks, mode, port budgets, drivers, loads and exceptions stand
# as they were signed off. Two parts of the flow's constraints are left out.
#
# The sign-off helper is not sourced, and each port budget names its clock
# alone, where the flow gave it a reference pin at the register nearest the
# clock's mean arrival. The budgets count from that mean arrival at the
# block's registers, so the chip's registers that face the block must clock
# at the same time (RXB Receive Buffer Integration Notes, section 4).
#
# Clock uncertainty and on-chip variation derates are set by the chip for all
# its blocks. The block was signed off with these:
#
{settings}
"""

MODEL_NOTE = "# Copy of {constraints}/{name} without set_driving_cell, for the timing models (scripts/handoff_sdc.py)\n"


class InputError(Exception):
    pass


def paragraphs(text):
    return [part for part in re.split(r"\n\s*\n", text.strip("\n")) if part.strip()]


def is_banner(paragraph):
    lines = paragraph.splitlines()
    return all(line.startswith("#") for line in lines) and re.match(r"^# [-=]{20,}", lines[0]) is not None


def code_lines(paragraph):
    return [line for line in paragraph.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def view_paragraphs(path, counts, settings, depth=0):
    """The file's paragraphs as integration should read them."""
    kept = []
    for index, paragraph in enumerate(paragraphs(open(path).read())):
        if index == 0 and paragraph.startswith("# ===="):
            continue
        if HELPER.search(paragraph):
            if len(code_lines(paragraph)) != 1:
                raise InputError(f"{path}: the helper is sourced among other commands")
            counts["helper"] += 1
            continue
        include = INCLUDE.search(paragraph)
        if include:
            if len(code_lines(paragraph)) != 1 or depth > 0:
                raise InputError(f"{path}: an included file among other commands, or nested")
            counts["environment"] += 1
            kept += view_paragraphs(os.path.join(os.path.dirname(path), include.group(1)), counts, settings, 1)
            continue
        code = code_lines(paragraph)
        chip = [line for line in code if line.split()[0] in CHIP_SETTINGS]
        if chip:
            others = [line for line in code if line.split()[0] not in CHIP_SETTINGS + ("foreach", "}")]
            if others:
                raise InputError(f"{path}: chip settings share a paragraph with: {others[0].strip()}")
            counts["chip settings"] += 1
            settings.append(paragraph)
            continue
        paragraph, found = ARRIVAL.subn(r"[list -clock \1]", paragraph)
        counts["arrival"] += found
        kept.append(paragraph)

    # Section titles left without a paragraph go too
    result = []
    for index, paragraph in enumerate(kept):
        following = kept[index + 1] if index + 1 < len(kept) else None
        if is_banner(paragraph) and (following is None or is_banner(following)):
            continue
        result.append(paragraph)
    return result


def write_view(constraints, mode, folder):
    counts = {"helper": 0, "environment": 0, "chip settings": 0, "arrival": 0}
    settings = []
    body = view_paragraphs(os.path.join(constraints, f"rxb_{mode}.sdc"), counts, settings)
    missing = [rule for rule, count in counts.items() if count == 0]
    if missing:
        raise InputError(f"rxb_{mode}.sdc: no {', '.join(missing)} found, so the view's rules no longer "
                         f"fit the constraints")
    listed = "\n".join("#   " + line.rstrip() for paragraph in settings for line in code_lines(paragraph))
    header = VIEW_HEADER.format(mode=mode, constraints=os.path.normpath(constraints), environment=ENVIRONMENT,
                               settings=listed)
    path = os.path.join(folder, f"rxb_{mode}.sdc")
    with open(path, "w") as view:
        view.write(header + "\n" + "\n\n".join(body) + "\n")
    print(f"handoff_sdc: {path}, mean arrivals named {counts['arrival']} times, "
          f"{counts['chip settings']} paragraphs of chip settings left out")


def write_model(constraints, folder):
    removed = 0
    for name in ("rxb_func.sdc", ENVIRONMENT):
        text = open(os.path.join(constraints, name)).read()
        text, found = DRIVER.subn("", text)
        removed += found
        with open(os.path.join(folder, name), "w") as copy:
            copy.write(MODEL_NOTE.format(constraints=os.path.normpath(constraints), name=name) + text)
    if removed == 0:
        raise InputError("no set_driving_cell found in the func mode's constraints")
    print(f"handoff_sdc: {folder}/rxb_func.sdc, {removed} set_driving_cell lines left out")


def main():
    parser = argparse.ArgumentParser(description="constraints by mode for integration, and for the timing models")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--views", required=True, help="folder of the integration views")
    parser.add_argument("--model", required=True, help="folder of the timing models' constraints")
    args = parser.parse_args()
    try:
        for folder in (args.views, args.model):
            os.makedirs(folder, exist_ok=True)
        for mode in MODES:
            write_view(args.constraints, mode, args.views)
        write_model(args.constraints, args.model)
    except (InputError, OSError) as error:
        print(f"FAIL  handoff_sdc: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
