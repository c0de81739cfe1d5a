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
parser.add_argument("--block", nargs="*", default=[], metavar="CELL=GDS",
                    help="a hardened block's cell and its own layout")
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

# HARDENED BLOCKS
# A block's layout replaces its abstract. Kit cells that both layouts hold are
# the same, so the block's copy overwrites the top's.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for entry in args.block:
    name, _, path = entry.partition("=")
    if merged.cell(name) is None:
        sys.exit(f"gds: {args.def_file} places no cell {name}")
    block = db.Layout()
    block.read(path)
    if [cell.name for cell in block.top_cells()] != [name]:
        sys.exit(f"gds: {path} does not have {name} as its only top cell")
    if abs(block.dbu - merged.dbu) > 1e-12:
        sys.exit(f"gds: {path} has database unit {block.dbu}, the top {merged.dbu}")
    merged.read(path, block_options)

    # The block's pins are drawn on the pin purpose alone. They are copied to
    # the drawing purpose, so that the top's wires end on metal.
    cell = merged.cell(name)
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != 251:
            continue
        drawing = merged.layer(info.layer, 0)
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                copied += 1
    print(f"gds: {name} from {path}, {copied} pin shapes copied to drawing")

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
