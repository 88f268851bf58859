# ==============================================================================
# gds.py : routed DEF merged with the cells' layouts
# ==============================================================================
#
# klayout -zz -r flow/gds.py -rd def=DEF -rd gds=GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
stack = os.environ["RXB_STACK"]
cell_lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")]
macro_lefs = [os.path.join(platform, "lef", name) for name in (
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]

# The kit ships no layout of these SRAMs: they stay empty cells, black boxes
# at their places.
black_boxes = re.compile(r"^(fakeram|fakeregfile)_")


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


# ------------------------------------------------------------------------------
# DEF with the stack's technology
# ------------------------------------------------------------------------------

# The LEF files are named by absolute path, as the .lyt's own list would be
# taken relative to the DEF's folder and the vias lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(stack, "asap7_m7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(stack, "asap7_tech_m7.lef")] + cell_lefs + macro_lefs
config.read_lef_with_def = False

design = pya.Layout()
design.read(globals()["def"], options)
top = design.top_cell()
if top is None or top.name != "rxb":
    fail("the DEF has no top cell rxb")

# ------------------------------------------------------------------------------
# Cells: LEF views replaced by the kit's layouts
# ------------------------------------------------------------------------------

library = macro_names(cell_lefs + macro_lefs)
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library:
        cell.clear()
for path in cell_gds:
    design.read(path)

result = pya.Layout()
result.dbu = design.dbu
result.create_cell(top.name).copy_tree(top)

empty = []
kept_empty = set()
for cell in result.each_cell():
    if cell.name == top.name or not cell.is_empty():
        continue
    if black_boxes.match(cell.name):
        kept_empty.add(cell.name)
    else:
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the top: {', '.join(orphans[:10])}")

result.write(globals()["gds"])
print(f"gds: {globals()['gds']}: {result.cells()} cells, black boxes {', '.join(sorted(kept_empty))}")
