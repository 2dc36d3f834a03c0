# GDS stream from the final DEF

import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file names them relative to the DEF's
# folder and a missing LEF only costs the vias a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(source, options)
print(f"gds: read {source}")

# Empty the cells that the DEF reader drew from LEF, keeping its vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Take the cell layouts from the kit
for path in cells.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Keep only the design's own tree
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has a layout
allowed = set(empty.split())
missing = []
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in allowed:
        missing.append(cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        missing.append(cell.name)
if missing:
    print(f"gds: ERROR cells without a layout or parent: {' '.join(sorted(set(missing)))}")
    sys.exit(1)

final.write(gds)
print(f"gds: wrote {gds} with {final.cells()} cells")
