# ------------------------------------------------------------------------------
# check_gds.py : top cell, outline and blocks of a GDS
# ------------------------------------------------------------------------------

import re
import sys

import pya


def fail(message):
    print("GDS FAIL: %s, %s" % (top, message))
    sys.exit(1)


# ------------------------------------------------------------------ die of the DEF
with open(die_def) as handle:
    head = handle.read(1 << 16)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
if not units or not area:
    fail("no units or die area in %s" % die_def)
die = [int(value) / int(units.group(1)) for value in area.groups()]

# ------------------------------------------------------------------ layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail("%s can't be read: %s" % (gds, str(error).splitlines()[0]))

names = sorted(cell.name for cell in layout.top_cells())
if names != [top]:
    fail("top cells %s, not %s alone" % (", ".join(names) or "none", top))
cell = layout.cell(top)

# The outline is the die's to a database unit.
box = cell.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
if any(abs(found - wanted) > layout.dbu / 2 for found, wanted in zip(outline, die)):
    fail("outline %s um, die %s um" % (outline, die))

# ------------------------------------------------------------------ blocks
placed = 0
if block:
    for instance in cell.each_inst():
        if instance.cell.name == block:
            placed += instance.size()
    if placed != int(copies):
        fail("%s placed %d times, not %s" % (block, placed, copies))
    if layout.cell(block).is_empty():
        fail("%s has no layout" % block)

print("GDS PASS: %s, one top cell, %.3f x %.3f um as the die of %s, %d cells%s"
      % (top, box.width(), box.height(), die_def, layout.cells(),
         ", %s placed %d times" % (block, placed) if block else ""))
