# Read back a hand-off GDS

import re
import sys

import klayout.db


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def lef_size(path, macro):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"{path} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


gds_path, top_name, lef_path = sys.argv[1:4]

# Read the layout
layout = klayout.db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff: {gds_path}: top cells {', '.join(tops)}")
if tops != [top_name]:
    fail(f"expected the one top cell {top_name}")
top = layout.cell(top_name)

# Check the placed masters for content
# The top's merge leaves a slice empty when the slice's GDS was missing. Deeper cells are not
# judged, because the kit's SRAM layouts hold empty cells of their own.
children = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()})
empty = [name for name in children if layout.cell(name).bbox().empty()]
print(f"handoff: {len(children)} masters placed in {top_name}")
if empty:
    fail(f"{len(empty)} placed masters are empty: {', '.join(empty[:10])}")

# Report bounding box and layers in use
box = top.dbbox()
used = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes()
               if not top.bbox_per_layer(index).empty()})
print(f"handoff: top cell {top_name}, {layout.cells()} cells, bounding box "
      f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"{box.width():.3f} by {box.height():.3f} um")
print(f"handoff: {len(used)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in used)}")
if not used:
    fail("no shapes")

# Compare with the abstract's outline
width, height = lef_size(lef_path, top_name)
print(f"handoff: abstract outline {width:.3f} by {height:.3f} um")
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    fail("shapes lie outside the abstract's outline")
print(f"handoff: {gds_path} read back")
