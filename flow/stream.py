import os
import sys

import pya

# READER OPTIONS
# The LEF files are given with absolute paths. The reader takes relative ones from the DEF's folder, and
# a LEF that it cannot find only draws a warning, while every via of that LEF is lost from the GDS.
errors = []
for path in lef_files.split() + in_files.split() + [in_def, seal_file, layer_map]:
    if not os.path.isfile(path):
        errors.append(f"missing input {path}")
if errors:
    print("\n".join(f"[ERROR] {error}" for error in errors))
    sys.exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# CELL LAYOUTS
# The LEF abstracts become ghost cells, which the kit's GDS cells replace. Vias stay, since the reader
# draws them as cells of their own. The memories share their bit cells, and a second copy of a cell is
# skipped rather than drawn over the first.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        masters.append(cell.name)
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in in_files.split():
    print(f"[INFO] reading {path}")
    layout.read(path, cell_options)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(design_name)
top.copy_tree(layout.cell(design_name))
del layout

for name in masters:
    if not chip.has_cell(name) or chip.cell(name).is_empty():
        errors.append(f"cell {name} has no layout")
for cell in chip.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# SEAL RING
chip.read(seal_file)
for cell in chip.top_cells():
    if cell.cell_index() != top.cell_index():
        print(f"[INFO] placing {cell.name} in {design_name}")
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))

if errors:
    print("\n".join(f"[ERROR] {error}" for error in errors))
    sys.exit(1)

chip.write(out_file)
print(f"[INFO] wrote {out_file}: {chip.cells()} cells")
