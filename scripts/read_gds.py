"""Open the GDS view in KLayout and hold its top cell to the routed DEF."""

import re
import sys

import klayout.db as db

gds, top, def_path = sys.argv[1:4]

# die of the routed layout
with open(def_path) as source:
    for line in source:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            def_units = int(units.group(1))
        die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if die:
            x1, y1, x2, y2 = (int(value) / def_units for value in die.groups())
            break

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
cell = layout.cell(top)
if tops != [top] or cell is None:
    sys.exit(f"GDS top cells {tops}, expected {top} alone")
box = cell.dbbox()
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos()
                if not cell.dbbox_per_layer(layout.layer(info)).empty())
used = " ".join(f"{layer}/{datatype}" for layer, datatype in layers)
print(f"GDS top cell {top}, {len(list(cell.each_child_cell()))} child cells, "
      f"box ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}) um, database unit {layout.dbu} um")
print(f"GDS {len(layers)} layers in use: {used}")
if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != \
        (round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)):
    sys.exit(f"GDS box differs from the routed die ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f})")
print("GDS top cell box equals the routed die")
