# ==============================================================================
# picture.py : layout picture of a stage's DEF
# ==============================================================================
#
# klayout -zz -r flow/picture.py -rd def=DEF -rd image=PNG [-rd layers="M6 M7"] [-rd width=800]

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
stack = os.environ["RXB_STACK"]
shown = globals().get("layers", "M6").split()
picture_width = int(globals().get("width", 1600))

# ------------------------------------------------------------------------------
# Read the DEF with the stack's technology
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(stack, "asap7_m7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.dbu = 0.001
config.lef_files = [os.path.join(stack, "asap7_tech_m7.lef")] + [
    os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeregfile_128x64.lef")]

design = pya.Layout()
design.read(globals()["def"], options)
top = design.top_cell()

# ------------------------------------------------------------------------------
# Flat picture: die, cells by kind, blockages, pins and wires
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")

styles = [
    ("die", "#000000", 1, "I1"),
    ("blockage", "#f4d03f", 1, "I5"),
    ("cell", "#5dade2", 0, "I0"),
    ("register", "#1f618d", 0, "I0"),
    ("tap", "#d5d8dc", 0, "I0"),
    ("macro", "#e59866", 2, "I9"),
]
layers = {}
for name, color, width, dither in styles:
    index = picture.layer(pya.LayerInfo(name))
    layers[name] = index

sizes = {}
for lef in config.lef_files:
    macro = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

with open(globals()["def"]) as source:
    text = source.read()
units = float(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
section = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
for entry in section.split(";"):
    words = entry.split()
    if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
        continue
    if "(" not in words:
        continue
    at = words.index("(")
    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
    width, height = sizes[words[2]]
    if words[at + 4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    master = words[2]
    if master.startswith(("fakeram", "fakeregfile")):
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    elif master.startswith(("DFF", "SDF", "ICG")):
        kind = "register"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

wire_colors = {"M4": "#27ae60", "M5": "#8e44ad", "M6": "#c0392b", "M7": "#2e4053"}
for index in design.layer_indexes():
    info = design.get_info(index)
    base = info.name.split(".")[0] if info.name else ""
    if info.name == "DIEAREA":
        target = layers["die"]
    elif info.name == "PLACEMENT_BLK":
        target = layers["blockage"]
    elif base in shown:
        key = f"wire_{base}"
        if key not in layers:
            layers[key] = picture.layer(pya.LayerInfo(key))
            styles.append((key, wire_colors.get(base, "#555555"), 0, "I0"))
        target = layers[key]
    else:
        continue
    shapes = canvas.shapes(target)
    for item in top.begin_shapes_rec(index):
        if item.shape().is_box() or item.shape().is_polygon() or item.shape().is_path():
            shapes.insert(item.shape().polygon.transformed(item.trans()))

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, color, width, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = int(dither[1:])
    properties.transparent = name in ("blockage",)
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(globals()["image"], picture_width, round(picture_width * 11 / 16))
