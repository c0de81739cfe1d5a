import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
parser.add_argument("--empty", default="", help="pattern of cells that have no layout (black boxes)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM DEF
# The technology file names its LEF by a path relative to the DEF, so every
# LEF is given here in full; a missing one would drop the vias with only a
# warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True
design = db.Layout()
design.read(args.def_file, options)
top = design.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# CELLS FROM THE KIT
# The cells that the DEF reader built from LEF are emptied and filled again
# from the kit's layouts; the vias it built are kept.
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in args.gds:
    design.read(library)

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = design.dbu
merged.create_cell(args.top).copy_tree(top)
empty_allowed = re.compile(args.empty) if args.empty else None
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name))]
orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]
for name in missing:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is placed nowhere")
if missing or orphans:
    sys.exit(1)

merged.write(args.out)
cells = sum(1 for _ in merged.each_cell())
print(f"gds: wrote {args.out} with {cells} cells")
