"""Stream a routed DEF to GDS in KLayout, with the wires of the DEF and the cell layouts of the kit."""

import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("def", "gds", "top", "tech", "lefs", "cells", "allow_empty")}
missing = [name for name in ("def", "gds", "top", "tech", "lefs", "cells") if not settings[name]]
if missing:
    sys.exit(f"def_to_gds: missing settings: {' '.join(missing)}")

# the platform's layer map, with the LEF files named in full, since the technology file names them relative to
# the DEF's folder and a DEF read from elsewhere would lose its vias with only a warning
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"def_to_gds: the DEF has no cell {settings['top']}")

# cells keep their names as instances, and their LEF abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["cells"].split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(settings["top"]).copy_tree(top)

allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
errors = 0
for cell in stream.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"def_to_gds: {cell.name} has no layout of its own and stays an empty instance")
    else:
        print(f"def_to_gds: {cell.name} has no layout")
        errors += 1

stream.write(settings["gds"])
print(f"def_to_gds: wrote {settings['gds']} with {stream.cells()} cells")
sys.exit(1 if errors else 0)
