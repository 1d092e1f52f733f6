import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "720"))
cell_lefs = os.environ["CELL_LEFS"].split()
macro_lefs = os.environ["MACRO_LEFS"].split()

# legend classes, by the top-level unit that an instance name starts with
classes = [
    ("receive path", r"u_rx_path", 0x2f6fc0),
    ("PCIe path", r"u_pcie_path", 0xe69a1e),
    ("pass-through", r"u_passthrough", 0x22b85a),
    ("register block", r"u_config", 0xb04aa0),
    ("configuration copies", r"u_(rx|pcie)_config", 0x40b8e8),
    ("link units", r"u_link_\w+", 0xd8401a),
    ("clock and reset controllers", r"u_(rx|pcie|cfg)_(clock|reset)", 0x101010),
    ("top level and inserted", None, 0xb8b8b8),
]
inserted = len(classes) - 1

# Classes with few cells are drawn as squares of this many pixels, since
# their cells would otherwise be lost among the others.
small_class_cells = 200
marker_pixels = 4

# cell sizes from the LEFs
sizes = {}
macros = set()
for lef in cell_lefs + macro_lefs:
    name = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                if lef in macro_lefs:
                    macros.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# the statements of a DEF section, read after its first line
def statements(text, section):
    statement = []
    for line in text:
        if line.startswith("END " + section):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []

units = 1000.0
die = None
regions = []
components = []
pins = []
connections = []
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("REGIONS"):
            for statement in statements(text, "REGIONS"):
                words = statement.split()
                numbers = [int(n) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for n in pair]
                for i in range(0, len(numbers), 4):
                    regions.append((words[1], db.Box(*numbers[i:i + 4])))
        elif line.startswith("COMPONENTS"):
            place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
            for statement in statements(text, "COMPONENTS"):
                match = place.match(statement)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
        elif line.startswith("PINS"):
            location = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
            for statement in statements(text, "PINS"):
                if "+ SPECIAL" in statement:
                    continue
                match = location.search(statement)
                if match:
                    pins.append((int(match.group(1)), int(match.group(2))))
        elif line.startswith("NETS"):
            member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
            for statement in statements(text, "NETS"):
                head = statement.split(" + ")[0]
                connections.append([(instance, pin) for instance, pin in member.findall(head) if instance != "PIN"])

if die is None:
    sys.exit(f"floorplan picture: no DIEAREA in {def_file}")
if not regions:
    sys.exit(f"floorplan picture: no regions read from {def_file}")

# Instance classes. Registers and macros keep their hierarchical names, so the
# first level gives their unit. Synthesized logic at the top level (_123_ or a
# name with $) takes its unit from the cells that it connects to. Everything
# else at the top level was inserted by the flow.
patterns = [(index, re.compile(pattern + r"$")) for index, (_, pattern, _) in enumerate(classes) if pattern]

def class_of_unit(unit):
    for index, pattern in patterns:
        if pattern.match(unit):
            return index
    sys.exit(f"floorplan picture: no legend class for unit {unit}")

seeds = {}
logic = set()
buffers = set()
cells = []
macro_list = []
for name, master, x, y, orient in components:
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(x, y, x + round(w * units), y + round(h * units))
    hierarchy = re.match(r"([^./\\]+)[./]", name)
    if master in macros:
        macro_list.append((name, box))
    else:
        cells.append((name, box))
    if hierarchy:
        seeds[name] = class_of_unit(hierarchy.group(1))
    elif name.startswith("_") or "$" in name:
        logic.add(name)
    else:
        buffers.add(name)

if not macro_list or not cells:
    sys.exit(f"floorplan picture: {len(macro_list)} macros and {len(cells)} placed cells read from {def_file}")

# Unit by connection. Each wave gives every unlabelled cell the class that
# most of its labelled neighbours have. Scan and clock pins and nets of high
# fanout are left out, because they join cells of different units.
skipped_pins = {"SI", "SE", "CLK"}
fanout_limit = 40
nets = []
for connection in connections:
    names = {instance for instance, pin in connection if pin not in skipped_pins}
    if 2 <= len(names) <= fanout_limit:
        nets.append(list(names))
label = dict(seeds)
pending = logic | buffers
while pending:
    votes = collections.defaultdict(collections.Counter)
    for names in nets:
        counts = collections.Counter(label[n] for n in names if n in label)
        if not counts:
            continue
        for n in names:
            if n in pending:
                votes[n].update(counts)
    if not votes:
        break
    for n, counts in votes.items():
        label[n] = max(sorted(counts), key=counts.get)
    pending -= votes.keys()

# layers and the scale of the picture
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")

def layer(name):
    return top.shapes(layout.layer(db.LayerInfo(len(layout.layer_infos()), 0, name)))

margin = round(6 * units)
pixel = round((die.width() + 2 * margin) / width)
legend_rows = (len(classes) + 2 + 2) // 3
row = 18 * pixel
view_box = db.Box(die.left - margin, die.bottom - margin - legend_rows * row - margin, die.right + margin, die.top + margin)

generator = db.TextGenerator.default_generator()

def text(string, height):
    return generator.text(string, layout.dbu, height / generator.dbu() / generator.height() / units)

band_fill = layer("band fill")
class_layers = [layer(name) for name, _, _ in classes]
pin_layer = layer("pins")
band_frame = layer("band frame")
macro_fill = layer("macro fill")
macro_frame = layer("macro frame")
labels = layer("labels")
outline = layer("outline")

# cells by class
classified = [(inserted if name in buffers else label.get(name, inserted), box) for name, box in cells]
members = collections.Counter(index for index, _ in classified)
for index, box in classified:
    if members[index] < small_class_cells:
        box = db.Box(box.center(), box.center()).enlarged(marker_pixels * pixel // 2)
    class_layers[index].insert(box)

for _, box in regions:
    band_fill.insert(box)
    band_frame.insert(box)

for x, y in pins:
    pin_layer.insert(db.Box(x, y, x, y).enlarged(pixel))

# Macro labels name the bank or lane, with the unit and the wrapper levels
# left out (u_pcie_path.u_staging.g_lane[3].u_ram.u_macro is staging lane 3).
def macro_label(name):
    words = []
    for part in re.split(r"[./]", name.replace("\\", ""))[1:]:
        if part in ("u_ram", "u_macro"):
            continue
        part = re.sub(r"^[ug]_", "", part)
        base = re.sub(r"\[\d+\]$", "", part)
        if words and words[-1].startswith(base + " "):
            continue
        words.append(re.sub(r"\[(\d+)\]$", r" \1", part).replace("_", " "))
    return " ".join(words)

text_height = 9 * pixel
for name, box in macro_list:
    macro_fill.insert(box)
    macro_frame.insert(box)
    glyphs = text(macro_label(name), text_height)
    upright = box.height() > box.width()
    length = glyphs.bbox().width()
    room = 0.9 * (box.height() if upright else box.width())
    if length > room:
        glyphs = text(macro_label(name), text_height * room / length)
    if upright:
        glyphs.transform(db.Trans(db.Trans.R90))
    shift = box.center() - glyphs.bbox().center()
    labels.insert(glyphs.moved(shift.x, shift.y))

outline.insert(die)

# legend, three columns under the die
entries = [(name, index) for index, (name, _, _) in enumerate(classes)]
entries += [("macro", "macro"), ("pass-through band", "band")]
column = (die.width() + 2 * margin) // 3
swatch = 10 * pixel
for position, (name, kind) in enumerate(entries):
    left = view_box.left + margin + (position // legend_rows) * column
    middle = die.bottom - margin - row // 2 - (position % legend_rows) * row
    box = db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2)
    if kind == "macro":
        macro_fill.insert(box)
        macro_frame.insert(box)
    elif kind == "band":
        band_fill.insert(box)
        band_frame.insert(box)
    else:
        class_layers[kind].insert(box)
    glyphs = text(name, text_height)
    shift = db.Point(left + swatch + 4 * pixel, middle) - db.Point(glyphs.bbox().left, glyphs.bbox().center().y)
    labels.insert(glyphs.moved(shift.x, shift.y))

# Layer styles, from the bottom up. The band hatch lies under the cells and
# its frame over them, so the registers in a band stay visible.
styles = {
    "band fill": (0x1d4d3c, 0x1d4d3c, 9, 0),
    "pins": (0x404040, 0x404040, 0, 0),
    "band frame": (0x1d4d3c, 0x1d4d3c, 1, 2),
    "macro fill": (0xf4f4f4, 0xf4f4f4, 0, 0),
    "macro frame": (0x202020, 0x202020, 1, 1),
    "labels": (0x000000, 0x000000, 0, 0),
    "outline": (0x000000, 0x000000, 1, 1),
}
for name, _, color in classes:
    styles[name] = (color, color, 0, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for info in layout.layer_infos():
    fill, frame, dither, line = styles[info.name]
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

height = round(width * view_box.height() / view_box.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, view_box.to_dtype(layout.dbu), False)
for index, (name, _, _) in enumerate(classes):
    print(f"{name}: {members[index]} cells")
placed = sum(members.values())
unlabelled = sum(1 for name, _ in cells if name in logic and name not in label)
print(f"floorplan picture: {png_file} {width}x{height}, {placed} cells ({unlabelled} of them without a unit), "
      f"{len(macro_list)} macros, {len(regions)} regions from {def_file}")
