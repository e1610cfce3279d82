#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py      No shape above M7 in a GDS
# ==============================================================================
"""Count the shapes of a GDS by layer and fail on any layer above M7.

Layer names come from the kit's technology file (its LEF and DEF layer map)
and layer properties file. Every shape in the hierarchy under the top cells
is counted once for each time it is placed. A layer that neither file names
also fails, since it cannot be shown to lie at or below M7.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

FORBIDDEN = re.compile(r"^(M8|M9|V7|V8|V9|PAD)\b", re.I)


def layer_names(technology, properties):
    """Name of each (layer, datatype) from the technology and properties files."""
    names = {}
    if properties.is_file():
        text = properties.read_text()
        for entry in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
            layer, datatype, name = int(entry.group(1)), int(entry.group(2)), entry.group(3)
            names[(layer, datatype)] = name
    text = technology.read_text()
    for entry in re.finditer(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(entry.group(2)), int(entry.group(3)))] = entry.group(1).strip()
    if not names:
        raise ValueError(f"no layer names in {technology} or {properties}")
    return names


def placements(layout):
    """How often each cell is placed under the top cells."""
    count = {index: 0 for index in range(layout.cells())}
    for top in layout.top_cells():
        count[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--properties", help="the kit's layer properties file (.lyp)")
    args = parser.parse_args()

    technology = Path(args.technology)
    properties = Path(args.properties) if args.properties else technology.with_suffix(".lyp")
    try:
        names = layer_names(technology, properties)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"gds layers: cannot read the inputs: {error}")
        return 1
    if not layout.top_cells():
        print(f"gds layers: {args.gds} has no top cell")
        return 1

    # Shapes of every layer, flattened
    placed = placements(layout)
    rows = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = sum(layout.cell(index).shapes(layer_index).size() * count
                     for index, count in placed.items() if count)
        if shapes:
            rows.append((info.layer, info.datatype, shapes))

    tops = [top.name for top in layout.top_cells()]
    top_text = tops[0] if len(tops) == 1 else f"{len(tops)} top cells"
    print(f"Shapes by layer in {args.gds} ({top_text})")
    print(f"  {'layer':>9}  {'name':24} {'shapes':>12}")
    failures = 0
    for layer, datatype, shapes in sorted(rows):
        name = names.get((layer, datatype))
        if name is None:
            verdict = "unknown layer"
        elif FORBIDDEN.match(name):
            verdict = "above M7"
        else:
            verdict = ""
        failures += bool(verdict)
        print(f"  {layer:>5}/{datatype:<3}  {name or '-':24} {shapes:12d}  {verdict}")

    if failures:
        print(f"gds layers: fail, {failures} of {len(rows)} layers are above M7 or unknown")
        return 1
    print("gds layers: pass, no shape above M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
