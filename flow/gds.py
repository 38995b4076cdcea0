import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lefs", nargs="*", default=[])
parser.add_argument("--gds", nargs="*", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER MAP
# The kit's KLayout technology gives the layer map. Its LEF list is replaced, since its paths count from the
# folder of the DEF.
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lefs]
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = db.Layout()
layout.read(args.def_file, options)
top_name = layout.top_cell().name

# CELL LAYOUTS
# The DEF reader leaves an abstract of every LEF macro, which is emptied so the cell's own layout replaces it.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# CHECKS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"empty cell {cell.name}")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1

# The library and structure dates are written as zeros, so that the same layout always gives the same bytes and the
# digest by which sign-off matches a hardened block's GDS survives a rebuild.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(args.out, save_options)
print(f"GDS: {args.out}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
