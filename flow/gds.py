# GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell layouts, hardened blocks first")
parser.add_argument("--black-box", action="append", default=[], help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF with the platform's layer map, every cell a ghost to be filled.
# The reader looks for relative LEF paths beside the DEF and only warns when one is missing, so the paths go in whole.
for path in args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")
used = {layout.cell(index).name for index in top.called_cells()}
print(f"gds: {args.def_file} places {len(used)} kinds of cells")

# Fill the ghosts from each layout in turn, the first layout that has a cell giving it
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in args.gds:
    layout.read(gds, merge)
    print(f"gds: merged {gds}")

# Drop the library cells that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every placed cell has a layout, or may go without
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            print(f"gds: {cell.name} stays a black box")
            continue
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Write the merged layout
save = db.SaveLayoutOptions()
save.gds2_libname = args.top
layout.write(args.out, save)
print(f"gds: wrote {args.out} with {len(list(top.called_cells()))} cells under {args.top}")
