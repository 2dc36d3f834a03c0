# Top GDS with the partition merged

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

# Take the standard cell layouts from the kit
for path in cells.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Fill each partition cell from its own GDS
# A partition's GDS holds the kit cells again and vias named like the top's. Those are read into a
# layout of their own, and only the partition's own cells are copied in: its top cell, its vias
# under new names and its empty SRAM cells, while its standard cells point at the kit cells
# already read.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if not layout.has_cell(block_top.name):
        print(f"gds: ERROR {block_top.name} from {path} is not placed in {top}")
        sys.exit(1)
    mapping = {}
    copied = []
    for index in block_top.called_cells():
        cell = block.cell(index)
        if cell.name.startswith("VIA_"):
            new_cell = layout.create_cell(f"{block_top.name}_{cell.name}")
        elif not layout.has_cell(cell.name):
            new_cell = layout.create_cell(cell.name)
        else:
            mapping[index] = layout.cell(cell.name).cell_index()
            continue
        mapping[index] = new_cell.cell_index()
        copied.append(index)
    mapping[block_top.cell_index()] = layout.cell(block_top.name).cell_index()
    copied.append(block_top.cell_index())
    for index in copied:
        source_cell = block.cell(index)
        target = layout.cell(mapping[index])
        target.copy_shapes(source_cell)
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
    print(f"gds: merged {block_top.name} from {path} with {len(copied) - 1} cells of its own")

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
