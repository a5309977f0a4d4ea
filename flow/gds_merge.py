import os
import sys

import klayout.db as db

# arguments: DEF, output GDS, KLayout technology, LEF files..., --, cell GDS files...
def_file, out_file, tech_file = sys.argv[1:4]
split = sys.argv.index("--")
lef_files = [os.path.abspath(path) for path in sys.argv[4:split]]
cell_gds = sys.argv[split + 1:]

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts from the kit replace the abstracts that the LEF gave
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# macros of the LEF files without a layout stay as empty black boxes; vias are left alone
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters and cell.name not in replaced:
        cell.clear()
        missing.append(cell.name)

layout.write(out_file)
print(f"{len(replaced)} cells from layouts, {len(missing)} left empty: {' '.join(sorted(missing))}")
