# Read back one level's hand-off GDS in KLayout: its one top cell, its outline and its metal layers
# klayout -zz -r readback_gds.py -rd gds_file=... -rd level=... -rd lef_file=... -rd tech_file=... -rd metals="M1 ..."

import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

failed = False


def result(status, text):
    global failed
    print(f"{status:<5} {text}")
    if status == "FAIL":
        failed = True


# Layer names as the kit's technology maps them for LEF and DEF
technology = ElementTree.parse(tech_file)
mapping = technology.find("./reader-options/lefdef/layer-map").text
layer_numbers = {name: (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping)}

# Outline of the abstract
lef_text = open(lef_file).read()
size = re.search(r"MACRO\s+" + re.escape(level) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.S)
if not size:
    result("FAIL", f"{lef_file} gives no SIZE for {level}")
    sys.exit(1)
lef_width, lef_height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    result("FAIL", f"{gds_file} can't be read: {error}")
    sys.exit(1)

# Top cell
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells == [level]:
    result("PASS", f"{gds_file}: one top cell, {level}, {layout.cells()} cells in all")
else:
    result("FAIL", f"{gds_file}: top cells {top_cells}, expected {level} alone")
    sys.exit(1)
top = layout.cell(level)

# Blocks that the level places must be merged in, not left as empty references
for name in block_cells.split():
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        result("FAIL", f"{gds_file}: block {name} is missing or empty")
    else:
        result("PASS", f"{gds_file}: block {name} merged, {cell.bbox().width() * layout.dbu:.3f} x "
                       f"{cell.bbox().height() * layout.dbu:.3f} um")

# Outline against the abstract, to the manufacturing grid
box = top.dbbox()
if abs(box.width() - lef_width) <= 0.001 and abs(box.height() - lef_height) <= 0.001:
    result("PASS", f"{gds_file}: extent {box.width():.3f} x {box.height():.3f} um, as the abstract's")
else:
    result("FAIL", f"{gds_file}: extent {box.width():.3f} x {box.height():.3f} um, the abstract's "
                   f"{lef_width:.3f} x {lef_height:.3f} um")

# Metal layers
present = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    shapes = top.begin_shapes_rec(layer_index)
    if not shapes.at_end():
        present[(info.layer, info.datatype)] = True
print("layers:", " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(present)))
for name in metals.split():
    if name not in layer_numbers:
        result("FAIL", f"the technology maps no layer {name}")
    elif layer_numbers[name] in present:
        result("PASS", f"{name} ({layer_numbers[name][0]}/{layer_numbers[name][1]}) drawn")
    else:
        result("FAIL", f"{name} ({layer_numbers[name][0]}/{layer_numbers[name][1]}) has no shapes")

print(f"READBACK {'FAIL' if failed else 'PASS'} {level} gds")
sys.exit(1 if failed else 0)
