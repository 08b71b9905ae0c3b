# GDS of the routed design: the final DEF with the cells' own layouts

import re
import sys

import pya

# The technology file names its LEF relative to the folder it was made in, and a DEF read
# from elsewhere then loses its vias with only a warning. The LEFs are given in full instead.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"no cell {top} in the DEF")

# Cell views from the DEF are outlines only. Their content goes, and the cells' GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in cells.split():
    layout.read(library)

# Only what the design instantiates is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# The SRAM macros have no layout in the kit and stay empty, as black boxes.
black_box = re.compile(r"fake(ram|regfile)_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if black_box.match(cell.name):
            print(f"macro {cell.name} has no layout and stays a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds)
print(f"wrote {gds}: {sum(1 for _ in result.each_cell())} cells")
