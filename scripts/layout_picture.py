import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
cell_lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
macro_lefs = os.environ["MACRO_LEFS"].split()

# The reader gives the wires and pins. Supply shapes and via stacks go to
# datatypes of their own and are hidden, since the mesh would cover the rest.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in cell_lefs + macro_lefs]
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 5
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 6
config.produce_labels = False
config.produce_pin_names = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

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

# The reader leaves the instances empty, so each placed cell is drawn here
# as its outline.
units = 1000.0
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
blocks = layout.layer(db.LayerInfo(101, 0, "MACROS"))
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
placed = 0
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
            # fill and taps would cover the wires
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box = db.DBox(x / units, y / units, x / units + w, y / units + h)
            top.shapes(blocks if master in macros else cells).insert(box)
            placed += 1
if placed == 0:
    sys.exit(f"picture: no placed cells read from {def_file}")
# Cells and macros go first in the layer list, so that wires and pins are
# drawn over them.
for info, fill in ((db.LayerInfo(101, 0, "MACROS"), 0x404060), (db.LayerInfo(100, 0, "CELLS"), 0xc8c8c8)):
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.begin_layers(), properties)

entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else properties.source_name
    if name.endswith((".SUPPLY", ".VIA", ".LABEL")) or name == "REGIONS":
        properties.visible = False
        view.set_layer_properties(entry, properties)
    elif name == "OUTLINE":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        view.set_layer_properties(entry, properties)
    entry.next()

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture: {png_file} {width}x{height}, {placed} cells from {def_file}")
