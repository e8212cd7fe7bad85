# GDS of a routed DEF with KLayout, with each cell and block kept as its own layout and macros
# without one drawn as their LEF black boxes

import os
import re
import sys

import klayout.db as db

lef_files = lef_files.split()
gds_files = gds_files.split()
black_boxes = set(black_boxes.split())

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for lef in lef_files:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.called_cells()}

# Layouts replace the LEF views cell by cell. A block's own GDS holds the kit's cells again, which
# overwrite the same cells with the same shapes, and vias of its own, which may share a name with
# the top's but not their shapes: those take the block's name in front.
drawn = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for index, gds in enumerate(gds_files):
    source = db.Layout()
    source.read(gds)
    block = [cell.name for cell in source.top_cells()]
    if len(block) == 1 and block[0] in macros and source.cell(block[0]).child_cells() > 0:
        for cell in source.each_cell():
            if cell.name not in macros:
                cell.name = f"{block[0]}_{cell.name}"
        gds = f"{gds_file}.{index}.gds"
        source.write(gds)
    drawn.update(cell.name for cell in source.each_cell())
    layout.read(gds, merge)
    if gds.startswith(f"{gds_file}."):
        os.remove(gds)

missing = sorted(name for name in used & macros if name not in drawn and name not in black_boxes)
if missing:
    print(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Library cells that the design does not use
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
if len(layout.top_cells()) != 1:
    print(f"stream_gds: {len(layout.top_cells())} top cells")
    sys.exit(1)

layout.write(gds_file)
boxes = sorted(used & black_boxes)
print(f"stream_gds: {top.name} with {len(used & drawn)} cell layouts and black boxes {' '.join(boxes)}, "
      f"written to {gds_file}")
