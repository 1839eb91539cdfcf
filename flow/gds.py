#!/usr/bin/env python3
# ==============================================================================
# gds.py    Final DEF streamed to GDS with cell layouts
# ==============================================================================

import argparse
import os
import re
import sys
import tempfile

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
# A relative LEF path counts from the DEF's folder too, so each is made
# absolute: the top's tile LEF, given as build/views/edc_tile.lef, was not
# found, and the tile became a dummy macro (run top_route_1t).
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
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
# that the block and the top both use is drawn once. A block's vias take
# the block's name first: the top's DEF defines vias of the same names, one
# of them drawn differently (VIA_VIA45_1_2_58_58), and merged into the top's
# they drew the block unlike its own layout (run top_route_1t).
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.macro_gds:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{block_top}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, os.path.basename(path))
        block.write(renamed)
        layout.read(renamed, replace)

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
