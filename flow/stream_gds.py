# GDS of a routed DEF with KLayout: the platform's layer map, and each standard cell kept as an
# instance of its own layout from the kit's GDS
#   klayout -zz -r flow/stream_gds.py -rd def_file=F.def -rd gds_file=F.gds -rd tech_file=T.lyt
#           -rd lef_files="TECH.lef CELLS.lef ..." -rd cell_gds_files="CELLS.gds ..."

import re
import sys

import klayout.db as db

lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()

# The technology's LEF paths count from the DEF's folder, so they are given in full here.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the LEF files define; the rest are the DEF's own vias and stay as read.
macros = set()
for lef in lef_files:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

cell_layouts = db.Layout()
for gds in cell_gds_files:
    cell_layouts.read(gds)

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = cell_layouts.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print(f"stream_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(gds_file)
print(f"stream_gds: {top.name} with {replaced} cell layouts, written to {gds_file}")
