# GDS merge

import sys

import pya

# Read the DEF with the platform's layer map and the LEF files given here
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
print(f"merge: read {def_file}")

# Empty every cell but the top and the vias, then read the cells' layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)
    print(f"merge: read {path}")

# Keep only what the top cell uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Stop on a cell without a layout, unless it is a black box
allowed = set(black_boxes.split())
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in allowed]
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in allowed]
if missing:
    print(f"merge: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)
print(f"merge: black boxes without a layout: {', '.join(sorted(empty))}")

# Count the vias of the top cell's wiring and write the result
vias = sum(1 for inst in merged.cell(top).each_inst() if inst.cell.name.startswith("VIA_"))
merged.write(out)
print(f"merge: {merged.cells()} cells, {vias} via instances, written to {out}")
