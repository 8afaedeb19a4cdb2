# GDS of a level: the routed DEF with the cells' and the partitions' layouts merged in
#
# usage: klayout -b -r flow/gds.py -rd def=DEF -rd top=NAME -rd out=GDS -rd lefs="LEF ..." -rd gds="GDS ..."
#        -rd lyt=LYT [-rd empty=REGEX]

import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
# The technology file names its LEF relative to the flow's folder, so every LEF is given by its full path here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF holds no cell {top}")

# Cells from their own layouts
# The DEF reader draws each cell from its LEF; those abstracts are cleared and the real layouts read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    layout.read(file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Every cell must have a layout, apart from the macros that the kit ships without one.
allowed_empty = re.compile(empty) if "empty" in globals() and empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty and allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

merged.write(out)
print(f"gds: wrote {out}")
