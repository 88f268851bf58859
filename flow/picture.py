# ==============================================================================
# picture.py : floorplan picture of a stage's DEF
# ==============================================================================
#
# klayout -zz -r flow/picture.py -rd def=DEF -rd image=PNG [-rd width=1200] [-rd caption=TEXT]
#     [-rd start=DEF, whose missing cells are drawn as an ECO's]

import collections
import os
import re
import struct
import zlib

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = globals()["def"]
image_file = globals()["image"]
picture_width = int(globals().get("width", 1200))
caption = globals().get("caption", "")
start_file = globals().get("start", "")

units = ["ingress", "alloc", "sched", "queue_mgr", "pool", "egress", "credit", "occupancy", "regs",
         "clocking"]
unit_colors = {
    "ingress": "#3b6fb6",
    "alloc": "#6fb7d6",
    "sched": "#8e6bbf",
    "queue_mgr": "#d0494b",
    "pool": "#f08c2e",
    "egress": "#3c9a4d",
    "credit": "#a0704a",
    "occupancy": "#e389c2",
    "regs": "#b8b43a",
    "clocking": "#13918f",
}

# ------------------------------------------------------------------------------
# Cell sizes from the LEFs
# ------------------------------------------------------------------------------

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef")]

sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------------------
# DEF: die, components, M7 straps, connections and the clock trunk's wires
# ------------------------------------------------------------------------------

with open(def_file) as source:
    text = source.read()

scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
cells = {}
for line in section("COMPONENTS").splitlines():
    found = placement.match(line)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / scale, float(y) / scale
    cells[name.replace("\\", "")] = (master, pya.DBox(x, y, x + width, y + height))

straps = []
stripe = re.compile(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
for found in stripe.finditer(section("SPECIALNETS")):
    width, x0, y0, x1, y1 = found.groups()
    half = float(width) / scale / 2
    x0, y0 = float(x0) / scale, float(y0) / scale
    x1 = x0 if x1 == "*" else float(x1) / scale
    y1 = y0 if y1 == "*" else float(y1) / scale
    straps.append(pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

# Signal pins by edge
pins = collections.defaultdict(list)
pin_entry = re.compile(r"- (\S+) \+ NET .*?USE SIGNAL.*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)
for entry in section("PINS").split(";"):
    found = pin_entry.search(entry)
    if found:
        x, y = float(found.group(2)) / scale, float(found.group(3)) / scale
        pins[found.group(1).split("[")[0]].append((x, y))

# Nets with many pins (clocks, resets, scan enable) would join every unit
fanout_limit = 40
trunk_pattern = re.compile(r"^(clock_trunk_|clock_mux_out)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
links = collections.defaultdict(set)
trunk = []
for entry in section("NETS").split(";\n"):
    head, _, routing = entry.partition("\n      +")
    words = head.split()
    if "-" not in words:
        continue
    net = words[words.index("-") + 1]
    members = re.findall(r"\( (\S+) \S+ \)", head)
    members = [member.replace("\\", "") for member in members if member != "PIN"]
    if 1 < len(members) <= fanout_limit:
        for member in members:
            links[member].update(members)
    if not trunk_pattern.match(net):
        continue
    for segment in re.split(r"ROUTED|NEW", routing):
        found = re.match(r"\s*(M\d)(?: TAPER)?\s*(.*)", segment)
        if not found:
            continue
        points, x, y = [], None, None
        for px, py in point.findall(found.group(2)):
            x = x if px == "*" else float(px) / scale
            y = y if py == "*" else float(py) / scale
            points.append((x, y))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            trunk.append(pya.DBox(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
print(f"picture: {len(cells)} cells, {len(straps)} M7 straps, {len(trunk)} trunk segments")

# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------

# Registers, macros and wrappers keep their unit in their name. The
# synthesized logic between them is nameless, so it takes the unit of the
# nearest named cells through its nets, the most common unit on a tie.
# Repair, clock and port cells stay neutral.
unit_of = {}
for name in cells:
    prefix = name.split(".")[0]
    if prefix.startswith("u_") and prefix[2:] in units:
        unit_of[name] = prefix[2:]

nameless = re.compile(r"^_\d+_$")
frontier = set(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in links.get(name, ()):
            if other in cells and other not in unit_of:
                votes[other][unit_of[name]] += 1
    frontier = set()
    for name, count in votes.items():
        unit_of[name] = min(count, key=lambda unit: (-count[unit], units.index(unit)))
        frontier.add(name)

shades = {}
for name, (master, box) in cells.items():
    if master.startswith(("fakeram", "fakeregfile")):
        shades[name] = "macro"
    elif name in unit_of and (name.split(".")[0][2:] in units or nameless.match(name)):
        shades[name] = unit_of[name]
    else:
        shades[name] = "neutral"
# With a start layout, the cells that it lacks are an ECO's and stand out
if start_file:
    started = set()
    with open(start_file) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                started.add(line.split()[1].replace("\\", ""))
    for name, (master, box) in cells.items():
        if name.replace("\\", "") not in started and not master.startswith("FILLER"):
            shades[name] = "eco"
counts = collections.Counter(shades.values())
print("picture: cells by shade " + ", ".join(f"{shade} {count}" for shade, count in counts.most_common()))

# ------------------------------------------------------------------------------
# Picture layout
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
styles = []


def layer(name, color, dither=0, frame=None, width=0):
    index = picture.layer(pya.LayerInfo(name))
    styles.append((name, color, dither, frame or color, width))
    return canvas.shapes(index)


font = pya.TextGenerator.default_generator()


def text_width(words, height):
    return font.text(words, picture.dbu, height / 0.7).bbox().width() * picture.dbu


def label(shapes, words, x, y, height, align="left", angle=0):
    region = font.text(words, picture.dbu, height / 0.7)
    box = region.bbox()
    dx = {"left": 0, "center": -box.width() / 2, "right": -box.width()}[align]
    shift = pya.ICplxTrans(pya.Vector(dx, -box.height() // 2))
    region.transform(pya.ICplxTrans(1.0, angle, False, 0, 0) * shift)
    region.move(round(x / picture.dbu), round(y / picture.dbu))
    shapes.insert(region)


def arrow(shapes, x0, y0, x1, y1, shaft, head):
    length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
    ux, uy = (x1 - x0) / length, (y1 - y0) / length
    nx, ny = -uy, ux
    bx, by = x1 - ux * head, y1 - uy * head
    outline = [(x0 + nx * shaft, y0 + ny * shaft), (bx + nx * shaft, by + ny * shaft),
               (bx + nx * head * 0.6, by + ny * head * 0.6), (x1, y1),
               (bx - nx * head * 0.6, by - ny * head * 0.6), (bx - nx * shaft, by - ny * shaft),
               (x0 - nx * shaft, y0 - ny * shaft)]
    shapes.insert(pya.DPolygon([pya.DPoint(px, py) for px, py in outline]))


x0, y0, x1, y1 = die
size = (x1 - x0) / 110
gap = 2.5

# Back to front: die, cells, macros, straps, trunk, pins, text
outline = layer("die", "#fbfbf8", 0, "#404040", 1)
outline.insert(pya.DBox(x0, y0, x1, y1))

neutral = "#a8a8a8"
cell_shapes = {shade: layer(f"cell_{shade}", unit_colors[shade]) for shade in units}
cell_shapes["neutral"] = layer("cell_neutral", neutral)
eco_color = "#5cff00"
cell_shapes["eco"] = layer("cell_eco", eco_color)
macro_color = "#efe4cf"
macro_shapes = layer("macro", macro_color, 0, "#5a4a32", 2)
for name, (master, box) in cells.items():
    shade = shades[name]
    (macro_shapes if shade == "macro" else cell_shapes[shade]).insert(box)

strap_color = "#7d8a9a"
strap_shapes = layer("strap", strap_color, 3)
for box in straps:
    strap_shapes.insert(box)

trunk_color = "#111111"
trunk_shapes = layer("trunk", trunk_color, 0, trunk_color, 3)
for box in trunk:
    trunk_shapes.insert(box.enlarged(0.25, 0.25))

# Pins as bars outside their edge, a bar for each run of pins
pin_color = "#2f4f6f"
pin_shapes = layer("pins", pin_color)
depth = 1.2
edges = collections.defaultdict(list)
for x, y in (place for group in pins.values() for place in group):
    if x <= x0 + 0.5:
        edges["west"].append(y)
    elif x >= x1 - 0.5:
        edges["east"].append(y)
    elif y <= y0 + 0.5:
        edges["south"].append(x)
    else:
        edges["north"].append(x)
for edge, places in edges.items():
    places.sort()
    runs = [[places[0], places[0]]]
    for place in places[1:]:
        if place - runs[-1][1] > 5.0:
            runs.append([place, place])
        runs[-1][1] = place
    for first, last in runs:
        first, last = first - 0.4, last + 0.4
        box = {"west": pya.DBox(x0 - depth, first, x0, last), "east": pya.DBox(x1, first, x1 + depth, last),
               "south": pya.DBox(first, y0 - depth, last, y0), "north": pya.DBox(first, y1, last, y1 + depth)}
        pin_shapes.insert(box[edge])

# Unit names where a unit is densest over a 30 um square that it holds most
# of. A unit spread thin among others has its name in the legend alone.
backing = layer("backing", "#ffffff", 0, "#808080", 1)
step = 6.0
bins = collections.defaultdict(collections.Counter)
for name, (master, box) in cells.items():
    if shades[name] in units:
        bins[(int(box.center().x // step), int(box.center().y // step))][shades[name]] += 1
unit_labels = []
for unit in units:
    if counts[unit] < 500:
        continue
    best, best_score = None, 0
    for (column, row), count in bins.items():
        if count[unit] < 0.6 * sum(count.values()):
            continue
        window = collections.Counter()
        for i in range(-2, 3):
            for j in range(-2, 3):
                window.update(bins.get((column + i, row + j), {}))
        score = window[unit]
        if score < 0.5 * sum(window.values()):
            continue
        if score > best_score or (score == best_score and best and (column, row) < best):
            best, best_score = (column, row), score
    if best:
        unit_labels.append((unit.replace("_", " "), (best[0] + 0.5) * step, (best[1] + 0.5) * step))
for words, x, y in unit_labels:
    width = text_width(words, size)
    half = width / 2 + 0.6 * size
    backing.insert(pya.DBox(x - half, y - 0.9 * size, x + half, y + 0.9 * size))

ink = layer("text", "#1a1a1a")

# Macro names
for name, (master, box) in cells.items():
    found = re.match(r"u_pool\.g_bank\[(\d)\]\.u_(low|high)", name)
    if found:
        label(ink, f"bank {found.group(1)}", box.center().x, box.top - 6, size, "center")
        label(ink, found.group(2), box.center().x, box.top - 6 - 1.8 * size, size, "center")
    found = re.match(r"u_queue_mgr\.g_link\[(\d)\]", name)
    if found:
        label(ink, f"link memory {found.group(1)}", box.center().x, box.center().y, size * 0.9, "center", 90)

for words, x, y in unit_labels:
    label(ink, words, x, y, size, "center")

# Neighbours at the edges, with the direction of the flits
west = pins.get("in_data", [(x0, y0 + 40)])
band = sum(y for x, y in west) / len(west)
label(ink, "router", x0 - gap - 1.2 * size, band + 2 * size, 1.3 * size, "left", 90)
arrow(ink, x0 - 3 * gap - 2.4 * size, band - 2 * size, x0 - gap - 0.6 * size, band - 2 * size, 0.5, 2.6)
label(ink, "host", x1 + gap + 1.2 * size, band + 2 * size, 1.3 * size, "right", 270)
arrow(ink, x1 + gap + 0.6 * size, band - 2 * size, x1 + 3 * gap + 2.4 * size, band - 2 * size, 0.5, 2.6)
north = pins.get("backoff_level", [((x0 + x1) / 2, y1)])
label(ink, "injection unit (back-off levels)", sum(x for x, y in north) / len(north), y1 + gap + size,
      size, "center")
label(ink, "clk_core", x0, y0 - gap - size, size, "left")
label(ink, "scan, cfg_clk and AXI4-Lite", (x0 + x1) / 2, y0 - gap - size, size, "center")

# Legend below the die, in columns as wide as their longest entry
entries = [(unit.replace("_", " "), unit_colors[unit], 0) for unit in units if counts[unit]]
if counts["eco"]:
    entries.append(("cells added by ECO 1", eco_color, 0))
entries += [("repair, clock and port cells", neutral, 0), ("SRAM macro", macro_color, 0),
            ("M7 strap", strap_color, 3), ("pins", pin_color, 0)]
if trunk:
    entries.append(("clock trunk", trunk_color, 0))
columns = 4
rows = (len(entries) + columns - 1) // columns
swatch = 2.4 * size
widths = []
for column in range(columns):
    longest = max(text_width(words, size) for words, _, _ in entries[column * rows:(column + 1) * rows])
    widths.append(swatch + 1.2 * size + longest)
spacing = (x1 - x0 - sum(widths)) / (columns - 1)
top = y0 - 3.5 * gap - 2.5 * size
for index, (words, color, dither) in enumerate(entries):
    column, row = divmod(index, rows)
    x = x0 + sum(widths[:column]) + column * spacing
    y = top - row * 2.2 * size
    shapes = layer(f"legend_{index}", color, dither, "#404040", 1)
    shapes.insert(pya.DBox(x, y - 0.6 * size, x + swatch, y + 0.6 * size))
    label(ink, words, x + swatch + 1.2 * size, y, size, "left")
bottom = top - (rows - 1) * 2.2 * size - 1.2 * size
if caption:
    label(ink, caption, x0, bottom - 1.6 * size, size, "left")
    bottom -= 2.8 * size

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, color, dither, frame, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    properties.dither_pattern = dither
    properties.transparent = name == "strap"
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

shown = pya.DBox(x0 - 4 * gap - 3 * size, bottom - gap, x1 + 4 * gap + 3 * size, y1 + 2 * gap + 2 * size)
picture_height = round(picture_width * shown.height() / shown.width())
view.save_image_with_options(image_file, picture_width, picture_height, 0, 1, 0, shown, False)

# The PNG names its maker and its layout in a text chunk after the header
with open(image_file, "rb") as source:
    image = source.read()
note = f"Generated by flow/picture.py from {os.path.basename(def_file)}. {caption}".strip()
chunk = b"Comment\0" + note.encode("latin-1")
chunk = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
end_of_header = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
with open(image_file, "wb") as target:
    target.write(image[:end_of_header] + chunk + image[end_of_header:])
print(f"picture: {image_file} {picture_width} x {picture_height}, {len(image) + len(chunk)} bytes")
