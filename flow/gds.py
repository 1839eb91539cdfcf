#!/usr/bin/env python3
# ==============================================================================
# gds.py    Final DEF streamed to GDS with cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--macro-gds", action="append", default=[])
parser.add_argument("--cell-gds", action="append", default=[])
parser.add_argument("--abstract", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# The LEFs are named in full, because the technology file's own LEF path is
# taken from the DEF's folder and the vias would be lost without an error.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Masters keep only their name, so that the layouts below fill them. Vias
# that the DEF defines stay as they are.
abstract = re.compile(args.abstract) if args.abstract else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if abstract and abstract.fullmatch(cell.name):
        continue
    cell.clear()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Hardened blocks come first, each with the cells that it holds. The kit's
# own cell layouts then replace every cell of the same name, so that a cell
# that the block and the top both use is drawn once.
for path in args.macro_gds:
    layout.read(path)

replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.cell_gds:
    layout.read(path, replace)

# ------------------------------------------------------------------------------
# Checks and stream
# ------------------------------------------------------------------------------

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (abstract and abstract.fullmatch(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
final.write(args.out, stream)
print(f"gds: {args.out} with {final.cells()} cells")
