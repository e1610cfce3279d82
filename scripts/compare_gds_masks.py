#!/usr/bin/env python3
# ==============================================================================
# compare_gds_masks.py     Layers that differ between two GDS files
# ==============================================================================
"""Compare two layouts of one design layer by layer and list the masks that differ.

Each (layer, datatype) of either file is flattened under its top cell and
the two are compared by XOR. A layer that differs must be one of the
allowed layers, else the comparison fails. A layer that the kit's files do
not name fails as well, since it cannot be shown to be allowed.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gds_layers import layer_names  # noqa: E402


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path} has {len(layout.top_cells())} top cells, one expected")
    return layout


def region(layout, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ")
    parser.add_argument("--list", help="file for the list of changed masks")
    parser.add_argument("--layers", nargs="+", help="compare only these layer/datatype pairs, such as 11/0")
    args = parser.parse_args()

    technology = Path(args.technology)
    try:
        names = layer_names(technology, technology.with_suffix(".lyp"))
        reference = read(args.reference)
        changed = read(args.changed)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"masks: cannot read the inputs: {error}")
        return 1

    layers = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    if args.layers:
        wanted = {tuple(int(value) for value in pair.split("/")) for pair in args.layers}
        layers &= wanted
        if not layers:
            print(f"masks: none of the layers {' '.join(args.layers)} is in either file")
            return 1

    # Layer by layer
    store = db.DeepShapeStore()
    store.threads = 4
    failures = []
    masks = []
    print(f"{'Layer':14s} {'GDS':>7s} {'Shapes before':>14s} {'Shapes after':>13s} {'XOR area um2':>13s}  Result")
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype))
        before = region(reference, layer, datatype, store)
        after = region(changed, layer, datatype, store)
        difference = before ^ after
        area = difference.area() * reference.dbu * reference.dbu
        differs = not difference.is_empty()
        if name is None:
            result = "FAIL unnamed layer"
            failures.append(f"{layer}/{datatype} has no name in the kit's files")
        elif differs and name not in args.allowed:
            result = "FAIL changed"
            failures.append(f"{name} ({layer}/{datatype}) changed and is not an allowed layer")
        elif differs:
            result = "changed"
        else:
            result = "same"
        if differs:
            masks.append((name or "?", layer, datatype, area))
        print(f"{name or '?':14s} {layer:>3d}/{datatype:<3d} {before.count():>14d} {after.count():>13d} "
              f"{area:>13.4f}  {result}")

    if args.list:
        with open(args.list, "w") as out:
            out.write("# Masks that differ between the two layouts (layer, GDS layer/datatype, XOR area in um2)\n")
            for name, layer, datatype, area in masks:
                out.write(f"{name}\t{layer}/{datatype}\t{area:.4f}\n")

    changed_names = ", ".join(name for name, _, _, _ in masks) or "none"
    print(f"changed masks: {changed_names}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1
    print(f"PASS  {len(layers)} layers compared, {len(masks)} changed, all of them allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
