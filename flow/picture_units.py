# ==============================================================================
# picture_units.py
# Routed top's cells by unit, with its clock trunks
# ==============================================================================

import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

start = time.time()

level = os.environ["FLOW_LEVEL"]
results = os.environ["FLOW_RESULTS"]
def_file = os.environ.get("FLOW_PICTURE_DEF", results + "/final.def")
picture = os.environ["FLOW_PICTURE"]

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

# The kit's views come from the flow's platform settings, the partition's from
# the block views that the top is laid out on.
platform = subprocess.run(
    ["tclsh"],
    input="source flow/settings/platform.tcl\nputs [concat $cell_lefs $macro_lefs]\n",
    capture_output=True,
    text=True,
    check=True,
)
lef_files = platform.stdout.split()
lef_files += [name for name in os.environ.get("FLOW_BLOCK_VIEWS", "").split() if name.endswith(".lef")]

sizes = {}
outputs = collections.defaultdict(set)
for lef_file in lef_files:
    master = None
    pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and pin:
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
                pin = None

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()

scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
die_values = [int(value) for value in re.findall(r"-?\d+", die_points)]
die = db.Box(min(die_values[0::2]), min(die_values[1::2]), max(die_values[0::2]), max(die_values[1::2]))

components = text[text.index("\nCOMPONENTS ") : text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS ") : text.index("\nEND NETS")]
del text

placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
physical = re.compile(r"FILLER|DECAP|TAPCELL")

boxes = {}
masters = {}
placed = 0
for match in placement.finditer(components):
    placed += 1
    name, master, x, y, orient = match.groups()
    if physical.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(x)
    y = int(y)
    boxes[name] = db.Box(x, y, x + round(width * scale), y + round(height * scale))
    masters[name] = master

declared = int(components.split()[1])
if placed != declared:
    sys.exit("picture: %d of %d components placed" % (placed, declared))
del components

# ------------------------------------------------------------------------------
# Connections and clock wires
# ------------------------------------------------------------------------------

clock_layers = ("M5", "M6")
clock_nets = ("clk_core", "clk_pcie")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
wires = {clock: [] for clock in clock_nets}
for statement in nets.split(";"):
    header, _, routing = statement.partition("+")
    words = header.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        continue
    net = words[1]

    sources = []
    sinks = []
    for instance, pin in connection.findall(header):
        if instance not in masters:
            continue
        if pin in outputs[masters[instance]]:
            sources.append(instance)
        else:
            sinks.append(instance)
    for source in sources:
        loads[source].extend(sinks)
    for sink in sinks:
        drivers[sink].extend(sources)

    # Segments of the trunk layers only, without vias and patches
    clock = next((clock for clock in clock_nets if net.startswith(clock)), None)
    if clock is None:
        continue
    for segment in re.split(r"\b(?:NEW|ROUTED)\b", routing):
        words = segment.split()
        if not words or words[0] not in clock_layers or "RECT" in words:
            continue
        path = []
        for x, y in point.findall(segment):
            x = path[-1].x if x == "*" else int(x)
            y = path[-1].y if y == "*" else int(y)
            path.append(db.Point(x, y))
        if len(path) > 1:
            wires[clock].append(path)
del nets

print("picture: %s wires on %s" % (
    ", ".join("%d %s" % (len(wires[clock]), clock) for clock in clock_nets), " and ".join(clock_layers)))

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

units = [
    ("u_ingress",    "ingress",        0x1F77B4),
    ("u_rob",        "reorder buffer", 0x2CA02C),
    ("u_dispatch",   "dispatch",       0xFF7F0E),
    ("u_egress",     "egress",         0x9467BD),
    ("u_regs",       "registers",      0xBCBD22),
    ("u_clock_ctrl", "clock control",  0x17BECF),
]
grey = 0xA0A0A0
clock_colours = {"clk_core": 0xD62728, "clk_pcie": 0xE377C2}

partitions = sorted(name for name in masters if re.match(r"u_channel\d+$", name))
macros = sorted(name for name in masters if masters[name].startswith("fakeregfile"))
trunk = sorted(name for name in masters if name.endswith("_buffer"))
excluded = set(partitions) | set(trunk) | set(macros)

unit_of = {}
for name in masters:
    prefix = name.split(".")[0]
    for unit, title, colour in units:
        if prefix == unit:
            unit_of[name] = unit
by_name = len(unit_of) - len(macros)

# Synthesis leaves the units' logic without a hierarchical name, and the router
# adds repair, hold, port and clock buffers. Each such cell takes the unit that
# most of the cells it drives belong to, one level further each pass. Logic
# that reaches no unit cell (ports and partitions only) then takes the unit of
# the cells that drive it, and a buffer that reaches none stays grey.
def attribute(cells, neighbours):
    pending = list(cells)
    while pending:
        found = {}
        for cell in pending:
            votes = collections.Counter(unit_of[other] for other in neighbours[cell] if other in unit_of)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
        pending = [cell for cell in pending if cell not in found]
    return pending

unnamed = [name for name in masters if name not in unit_of and name not in excluded]
left = attribute(unnamed, loads)
by_loads = len(unnamed) - len(left)

grey_buffers = [name for name in left if masters[name].startswith("BUF")]
grey_logic = attribute([name for name in left if name not in grey_buffers], drivers)
by_drivers = len(left) - len(grey_buffers) - len(grey_logic)

print("picture: %d cells, %d by name, %d by the cells they drive, %d by their drivers, %d grey" % (
    len(masters) - len(excluded), by_name, by_loads, by_drivers, len(grey_buffers) + len(grey_logic)))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(level)

# Fill, frame and frame width in pixels of each layer. A hollow layer draws
# its frame only.
styles = []

def layer(fill, frame, width, hollow):
    number = len(styles) + 1
    styles.append((number, fill, frame, width, hollow))
    return top.shapes(layout.layer(number, 0))

unit_shapes = {unit: layer(colour, colour, 1, False) for unit, title, colour in units}
grey_shapes = layer(grey, grey, 1, False)
die_shapes = layer(0x000000, 0x000000, 1, True)
partition_shapes = layer(0x404040, 0x404040, 2, True)
macro_shapes = layer(0x000000, 0x000000, 1, True)
clock_shapes = {clock: layer(colour, colour, 3, False) for clock, colour in clock_colours.items()}
trunk_shapes = layer(0x000000, 0x000000, 2, True)
text_shapes = layer(0x000000, 0xFFFFFF, 1, False)

# Cells
counts = collections.Counter()
for name, box in boxes.items():
    if name in excluded:
        continue
    unit = unit_of.get(name)
    counts[unit] += 1
    if unit is None:
        grey_shapes.insert(box)
    else:
        unit_shapes[unit].insert(box)

# Outline, macros and partitions
die_shapes.insert(die)
for name in macros:
    macro_shapes.insert(boxes[name])
for name in partitions:
    partition_shapes.insert(boxes[name])
    label = db.Text(name, db.Trans(boxes[name].center().to_v()))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    text_shapes.insert(label)

# Clock trunks
for clock, paths in wires.items():
    for path in paths:
        clock_shapes[clock].insert(db.Path(path, 0))

# A trunk buffer is about one pixel wide, so it is marked by a square of 2 um.
marker = scale
for name in trunk:
    centre = boxes[name].center()
    trunk_shapes.insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------

width_pixels = 1600
margin = 5 * scale
um_per_pixel = (die.width() + 2 * margin) / width_pixels
row = round(26 * um_per_pixel)
swatch = round(14 * um_per_pixel)
column = die.width() // 2

def note(x, y, words):
    label = db.Text(words, db.Trans(db.Vector(x, y)))
    label.valign = db.VAlign.VAlignCenter
    text_shapes.insert(label)

def entry(x, y, shapes, words):
    shapes.insert(db.Box(x, y - swatch // 2, x + 2 * swatch, y + swatch // 2))
    note(x + 3 * swatch, y, words)

title_y = die.top + row
note(die.left, title_y, "%s, routed: top cells by unit, clock trunks on %s and %s" % ((level,) + clock_layers))

y = die.bottom - row
for number, (unit, title, colour) in enumerate(units):
    x = die.left + (number % 2) * column
    entry(x, y - (number // 2) * row, unit_shapes[unit], "%s (%s*), %s cells" % (title, unit, format(counts[unit], ",")))

y -= 3 * row
entry(die.left, y, grey_shapes, "cells reaching only ports or partitions, %s" % format(counts[None], ","))
entry(die.left + column, y, macro_shapes, "reorder macros (fakeregfile_128x64), %d" % len(macros))
y -= row
entry(die.left, y, clock_shapes["clk_core"], "clk_core* wires on %s and %s" % clock_layers)
entry(die.left + column, y, clock_shapes["clk_pcie"], "clk_pcie* wires on %s and %s" % clock_layers)
y -= row
entry(die.left, y, trunk_shapes, "trunk buffers (*_buffer), %d, marked 2 um wide" % len(trunk))
entry(die.left + column, y, partition_shapes, "partitions (%s), outline only" % masters[partitions[0]])

y -= row
note(die.left, y, "Cells without a unit name (synthesis logic, repair, hold, port and clock buffers) take the unit of the")
y -= row
note(die.left, y, "cells they drive. Logic driving no unit cell takes the unit of its drivers. %s of the grey cells are buffers."
     % format(len(grey_buffers), ","))
bottom = y - row // 2

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.max_hier()

view.clear_layers()
for number, fill, frame, width, hollow in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)

area = db.Box(die.left - margin, bottom, die.right + margin, title_y + row).to_dtype(layout.dbu)
height_pixels = round(width_pixels * area.height() / area.width())
view.save_image_with_options(picture, width_pixels, height_pixels, 0, 1, 0, area, False)

print("picture: wrote %s, %d x %d pixels, %.0f s" % (picture, width_pixels, height_pixels, time.time() - start))
