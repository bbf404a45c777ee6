import re

import pya

# The LEF files are given with their full paths, so that the DEF's vias are
# found wherever the DEF lies. A relative path in the technology file counts
# from the DEF's folder, and a miss there only warns and loses the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"no cell {design} in {def_file}")

# CELL LAYOUTS
# The cells made from LEF views are emptied and filled again from the kit's
# GDS. Vias made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# CHECKS
empty_allowed = re.compile(allow_empty)
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout, as allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            faults += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        faults += 1

# Routed vias come in as instances of via cells. Without the technology
# LEF they would be missing, with no more than a warning from the reader.
vias = sum(1 for instance in merged_top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"{vias} vias in {design}")
if vias == 0:
    print("ERROR: the merged layout has no vias")
    faults += 1

if faults:
    raise SystemExit(f"{faults} faults, {target} not written")
merged.write(target)
print(f"wrote {target}")
