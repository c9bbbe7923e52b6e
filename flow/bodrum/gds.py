# ============================================================================
# gds.py : DEF streamed to GDS with the macro layouts merged
# ============================================================================

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)

# Cells other than the DEF's own vias hold only their LEF view. Each becomes
# a ghost cell, which the layout read below replaces.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

# A cell already read keeps its layout: the sector carries its own copies
# of the kit's cells and of shared via cells.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in in_files.split():
    print(f"gds: reading {name}")
    layout.read(name, options)

# Top cell tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() or cell.ghost_cell:
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"gds: {out_file} written, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
