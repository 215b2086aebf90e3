import re
import sys

import pya

# klayout -zz -r merge_gds.py -rd def_file=... -rd lefs="..." -rd cell_gds="..." -rd tech_file=... -rd top=... -rd allow_empty=... -rd out=...
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# the technology file's LEF paths count from the DEF's folder, so every LEF is named here in full
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# the cells keep only their names here; their layouts come from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout and stays a black box")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}: {merged.cells()} cells")
