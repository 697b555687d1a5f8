#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cells and macros come in as empty cells by name, and their drawn views fill them
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

used = {layout.cell(index).name for index in top.each_child_cell()}
for gds in args.gds:
    layout.read(gds)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

missing = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"ERROR: {len(missing)} cells without a drawn view, such as {', '.join(missing[:5])}")

layout.write(args.out)
print(f"{args.out}: {len(used)} cells, top {args.top}")
