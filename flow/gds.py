import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
libraries = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds")))

# the platform's layer map and reader settings, with the LEFs named in full
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
# cells are taken by name, with no geometry from their LEF
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each standard cell takes its drawn layout from the kit. The macros have
# none and stay empty, as black boxes.
drawn = {}
sources = []
for library in libraries:
    sources.append(db.Layout())
    sources[-1].read(library)
    for cell in sources[-1].each_cell():
        drawn.setdefault(cell.name, sources[-1].cell(cell.cell_index()))

# Via cells keep the geometry that the DEF gave them.
missing = set()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
    else:
        cell.clear()
        missing.add(cell.name)

macros = {name for name in missing if name.startswith("fake")}
if missing - macros:
    sys.exit(f"gds: no layout for {sorted(missing - macros)}")
print(f"gds: {sum(1 for _ in top.each_inst())} instances, black boxes {sorted(macros)}")
layout.write(gds_file)
