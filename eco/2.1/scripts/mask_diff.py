# ------------------------------------------------------------------------------
# mask_diff.py : layers whose shapes differ between two GDS files
# ------------------------------------------------------------------------------

import re
import sys

import klayout.db as db

base_path, changed_path, properties_path, report_path = sys.argv[1:5]

# layer names from the kit's layer properties
names = {}
with open(properties_path) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"

# A metal-only change may touch routing metal and its vias above the cells' contacts.
METAL = re.compile(r"^(M[1-9]|V[1-8]) ")

base = db.Layout()
base.read(base_path)
changed = db.Layout()
changed.read(changed_path)


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def layers_of(layout):
    return {layer_key(layout, index): index for index in layout.layer_indexes()}


base_layers = layers_of(base)
changed_layers = layers_of(changed)
lines = []
faults = []

# ------------------------------------------------------------------ cells
base_cells = {cell.name for cell in base.each_cell()}
changed_cells = {cell.name for cell in changed.each_cell()}
for name in sorted(base_cells ^ changed_cells):
    faults.append(f"cell {name} is in only one of the two files")

# Placement is frozen, so every cell must hold the same instances of cells other
# than the router's vias. The shapes of each cell are compared layer by layer with
# its via instances flattened into it and nothing else.
def is_via(cell_name):
    return cell_name.startswith("VIA_")


def shapes(layout, cell, index):
    iterator = db.RecursiveShapeIterator(layout, cell, index)
    iterator.unselect_all_cells()
    iterator.select_cells("VIA_*")
    iterator.select_cells([cell.cell_index()])
    return db.Region(iterator)


differing = {}
for name in sorted(base_cells & changed_cells):
    if is_via(name):
        continue
    first = base.cell(name)
    second = changed.cell(name)
    placed = sorted((instance.cell.name, str(instance.trans)) for instance in first.each_inst()
                    if not is_via(instance.cell.name))
    placed_now = sorted((instance.cell.name, str(instance.trans)) for instance in second.each_inst()
                        if not is_via(instance.cell.name))
    if placed != placed_now:
        faults.append(f"cell {name}: instances differ")
    for key in sorted(set(base_layers) | set(changed_layers)):
        region = db.Region()
        region_now = db.Region()
        if key in base_layers:
            region = shapes(base, first, base_layers[key])
        if key in changed_layers:
            region_now = shapes(changed, second, changed_layers[key])
        if region.is_empty() and region_now.is_empty():
            continue
        difference = region ^ region_now
        if not difference.is_empty():
            entry = differing.setdefault(key, [0, 0.0, []])
            entry[0] += difference.count()
            entry[1] += difference.area() * base.dbu * base.dbu
            entry[2].append(name)

# ------------------------------------------------------------------ report
lines.append(f"base {base_path}")
lines.append(f"changed {changed_path}")
lines.append(f"cells compared: {len(base_cells & changed_cells)}")
lines.append("layer/datatype  name           differing polygons  area (um2)  cells")
for key in sorted(differing):
    count, area, cells = differing[key]
    name = names.get(key, "unnamed")
    lines.append(f"{key[0]:>5}/{key[1]:<8}  {name:<13}  {count:>18}  {area:>10.3f}  {' '.join(sorted(set(cells)))}")
    if not METAL.match(name):
        faults.append(f"layer {key[0]}/{key[1]} ({name}) is not a metal or via layer")
lines.append(f"layers with changed shapes: {len(differing)}")
lines += [f"fault: {text}" for text in faults]
verdict = "MASKS FAIL" if faults else "MASKS DONE"
lines.append(f"{verdict}: {len(differing)} layers differ")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
