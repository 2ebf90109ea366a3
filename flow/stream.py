# ------------------------------------------------------------------------------
# stream.py : GDS of a routed design with its cells merged
# ------------------------------------------------------------------------------

import os
import re
import sys

import pya

# ------------------------------------------------------------------ design
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder, so they are made whole.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# The DEF reader draws each cell from its LEF. Those views are emptied here and
# filled from the GDS files below, and the router's vias keep their own shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------------ standard cells
for path in cells.split():
    layout.read(path)

# ------------------------------------------------------------------ hardened blocks
# A block brings its own vias, whose names can repeat the design's, so they are
# renamed after the block first. Its cells then replace the design's copies.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = name + "_" + cell.name
    renamed = output + "." + name + ".gds"
    block.write(renamed)
    layout.read(renamed, overwrite)
    os.remove(renamed)

# ------------------------------------------------------------------ checks
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = []
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        errors.append("cell %s has no layout" % cell.name)
    if cell.parent_cells() == 0:
        errors.append("cell %s is placed nowhere" % cell.name)

for error in errors:
    print("stream: " + error)
if errors:
    sys.exit(1)

result.write(output)
print("stream: wrote %s with %d cells" % (output, result.cells()))
