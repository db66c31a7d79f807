# Block layouts into a level's GDS

import sys

import klayout.db as db

level_file, output_file = sys.argv[1], sys.argv[2]
block_files = sys.argv[3:]

# Read the level, whose block cells are still empty
layout = db.Layout()
layout.read(level_file)

# Put each block in place of its empty cell
# A block's file carries its own copies of the kit's cells. Read with the
# default option, those shapes are added to the level's copies, so every
# standard cell is drawn twice and the block no longer matches its library.
# Each cell of the block's file replaces the level's cell of that name.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for block_file in block_files:
    print(f"merge_gds: reading {block_file}")
    layout.read(block_file, options)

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
