#!/usr/bin/env python3
# ==============================================================================
# gds.py                   GDS of the final layout from its DEF
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Layout of the DEF
# ------------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF list names the
# nine-layer file, so the seven-layer one and the cell LEFs replace it. The
# options come back as copies, so the changed reader settings are put back.
tech = db.Technology()
tech.load(args.lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in [args.tech_lef] + args.lefs]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Every instance master is emptied of its LEF view and filled from the kit's
# GDS by name. The fakeram macros have no GDS and stay empty instances. The
# other children of the top are the DEF's own vias.
kit_cells = set()
for gds in args.gds:
    kit = db.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
children = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in children if name in kit_cells or name.startswith("fakeram")}
for name in masters:
    layout.cell(name).clear()

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for gds in args.gds:
    layout.read(gds, gds_options)

# Cells of the kit that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in masters if layout.cell(name).is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"cells without a layout: {' '.join(unexpected)}")
print(f"cells: {len(masters)} masters, {len(empty)} abstract ({' '.join(empty)})")

# ------------------------------------------------------------------------------
# Reduced stack
# ------------------------------------------------------------------------------

# M8, M9 and the vias V7 to V9 must hold no shape anywhere in the hierarchy
above_m7 = {(75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9", (95, 0): "V9"}
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = above_m7.get((info.layer, info.datatype))
    if name is None:
        continue
    shapes = sum(1 for _ in top.begin_shapes_rec(index))
    if shapes:
        found.append(f"{name}: {shapes}")
if found:
    sys.exit("shapes above M7: " + ", ".join(found))

layout.write(args.out)
print(f"wrote {args.out}")
