# Block layouts into a level's GDS

import os
import sys

import klayout.db as db

level_file, output_file = sys.argv[1], sys.argv[2]
block_files = sys.argv[3:]

# Read the level, whose block cells are still empty
layout = db.Layout()
layout.read(level_file)

# List a cell's shapes and instances
def content(owner, cell):
    items = []
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        items += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
    items += [(owner.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()]
    return sorted(items)

# Put each block in place of its empty cell
# A block's file carries its own copies of the kit's cells. Read with the
# default option, those shapes are added to the level's copies, so every
# standard cell is drawn twice and the block no longer matches its library.
# Each cell of the block's file replaces the level's cell of that name, once
# any cell of the same name but other content, such as a via that both
# levels generated, has been renamed in a copy of the block's file.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for number, block_file in enumerate(block_files):
    print(f"merge_gds: reading {block_file}")
    block = db.Layout()
    block.read(block_file)
    tops = {cell.name for cell in block.top_cells()}
    for cell in list(block.each_cell()):
        level_index = layout.cell_by_name(cell.name) if layout.has_cell(cell.name) else None
        if cell.name in tops or level_index is None:
            continue
        if content(layout, layout.cell(level_index)) != content(block, cell):
            new_name = f"{cell.name}_{sorted(tops)[0]}"
            print(f"merge_gds: {cell.name} differs from the level's, renamed {new_name}")
            cell.name = new_name
    copy = f"{output_file}.block{number}.gds"
    block.write(copy)
    layout.read(copy, options)
    os.remove(copy)

# Check that no block cell is left empty
for block_file in block_files:
    block = db.Layout()
    block.read(block_file)
    for name in [cell.name for cell in block.top_cells()]:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            sys.exit(f"merge_gds: FAIL, block {name} is empty in the merged layout")

layout.write(output_file)
print(f"merge_gds: wrote {output_file}")
