"""Read back a level's GDS view against its LEF abstract."""
import os
import re
import sys

import klayout.db as db

gds_file, lef_file, report_file, top_name, black_box_pattern = sys.argv[1:6]
black_boxes = re.compile(black_box_pattern)
for view in (gds_file, lef_file):
    if not os.path.isfile(view) or os.path.getsize(view) == 0:
        sys.exit(f"view {view} is missing or empty")

# Outline from the abstract
with open(lef_file) as lef:
    text = lef.read()
found = re.search(rf"MACRO\s+{re.escape(top_name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if not found:
    sys.exit(f"{lef_file} gives no size for {top_name}")
width, height = float(found.group(1)), float(found.group(2))

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"{gds_file} has top cells {tops} instead of {top_name}")
top = layout.cell(top_name)

# The layout must fill the abstract's outline, within one site and one row.
box = top.dbbox()
errors = []
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    errors.append(f"the layout ({box}) reaches outside the {width} x {height} um outline")
if box.width() < width - 0.054 or box.height() < height - 0.27:
    errors.append(f"the layout ({box}) covers less than the {width} x {height} um outline")

# Black boxes are the kit's memories, which have no layout. Every other cell has one.
boxes = []
for cell in layout.each_cell():
    if black_boxes.fullmatch(cell.name):
        boxes.append(cell.name)
        if not cell.is_empty():
            errors.append(f"black box {cell.name} holds shapes")
    elif cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
if errors:
    sys.exit("\n".join(errors))

# Black boxes placed anywhere in the hierarchy
counts = {}


def placed_boxes(cell):
    if cell.cell_index() not in counts:
        found = {}
        for instance in cell.each_inst():
            child = instance.cell
            copies = instance.size()
            inner = {child.name: 1} if child.name in boxes else placed_boxes(child)
            for name, count in inner.items():
                found[name] = found.get(name, 0) + copies * count
        counts[cell.cell_index()] = found
    return counts[cell.cell_index()]


summary = ", ".join(f"{count} {name}" for name, count in sorted(placed_boxes(top).items()))
with open(report_file, "w") as report:
    report.write(f"{top_name}.gds: {layout.cells()} cells in a {width} x {height} um outline, black boxes {summary or 'none'}\n")
