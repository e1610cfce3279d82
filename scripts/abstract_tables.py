#!/usr/bin/env python3
# ==============================================================================
# abstract_tables.py       Pin, blockage and supply tables of a LEF
# ==============================================================================
"""Print the pin, blockage and supply tables of a LEF abstract as reStructuredText.

Pins are grouped by bus, edge and layer. A position is the centre of a pin
along its edge, from the die origin: x on the north and south edges, y on the
east and west edges. The pitch of a group is the smallest distance between
neighbouring pins in it. A pin that does not touch the die edge, or that has
more than one shape, stops the script, because the tables could not describe
it.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("north", "south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

def shapes(body):
    """(layer, (x0, y0, x1, y1)) for every RECT of a PIN or OBS body."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def read_abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"abstract_tables: no MACRO in {path}")
    name, body = macro.groups()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"abstract_tables: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        pins.append({
            "name": pin,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes(pin_body),
        })

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blockages = shapes(obstruction.group(1)) if obstruction else []
    return name, width, height, pins, blockages


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("west", x0 == 0), ("east", x1 == width),
                                       ("south", y0 == 0), ("north", y1 == height)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def split_name(pin):
    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
    if bus:
        return bus.group(1), int(bus.group(2))
    return pin, None


def signal_groups(pins, width, height):
    widths = defaultdict(int)
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"abstract_tables: {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            sys.exit(f"abstract_tables: {pin['name']} does not touch exactly one die edge")
        centre = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        base, index = split_name(pin["name"])
        if index is not None:
            widths[base] = max(widths[base], index + 1)
        groups[(base, edge, layer)].append(centre)
    return groups, widths


def spacing(positions):
    ordered = sorted(positions)
    gaps = [after - before for before, after in zip(ordered, ordered[1:])]
    return min(gaps) if gaps else None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def microns(value):
    return f"{value:.3f}"


def pin_table(groups, widths):
    rows = []
    order = sorted(groups, key=lambda key: (EDGES.index(key[1]), min(groups[key]), key[2]))
    for base, edge, layer in order:
        positions = groups[(base, edge, layer)]
        if base in widths:
            name = f"``{base}[{widths[base] - 1}:0]``"
            count = f"{len(positions)} of {widths[base]}"
        else:
            name = f"``{base}``"
            count = "1"
        pitch = spacing(positions)
        rows.append([name, edge, layer, count, microns(min(positions)), microns(max(positions)),
                     microns(pitch) if pitch is not None else "--"])
    return table(["Pins", "Edge", "Layer", "Bits", "First (um)", "Last (um)", "Pitch (um)"], rows)


def blockage_table(blockages):
    by_area = defaultdict(list)
    for layer, box in blockages:
        if layer not in by_area[box]:
            by_area[box].append(layer)
    rows = []
    for box, layers in by_area.items():
        rows.append([", ".join(layers), f"{microns(box[0])}, {microns(box[1])} to {microns(box[2])}, {microns(box[3])}"])
    return table(["Layers", "Blocked area (um)"], rows)


def supply_table(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            # The grid generator adds small pin shapes at the strap ends,
            # inside the strap itself
            boxes = [box for box in boxes
                     if not any(other != box and other[0] <= box[0] and other[1] <= box[1]
                                and other[2] >= box[2] and other[3] >= box[3] for other in boxes)]
            boxes.sort()
            strap_widths = {round(box[2] - box[0], 3) for box in boxes}
            spans = {(box[1], box[3]) for box in boxes}
            if len(strap_widths) != 1 or len(spans) != 1:
                sys.exit(f"abstract_tables: the {pin['name']} straps on {layer} differ in width or length")
            pitch = spacing([box[0] for box in boxes])
            low, high = spans.pop()
            rows.append([f"``{pin['name']}``", layer, str(len(boxes)), microns(strap_widths.pop()),
                         microns(pitch) if pitch is not None else "--",
                         microns(boxes[0][0]), microns(boxes[-1][0]), f"{microns(low)} to {microns(high)}"])
    return table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"],
                 rows)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=Path, help="LEF abstract of the block")
    args = parser.parse_args()

    name, width, height, pins, blockages = read_abstract(args.lef)
    groups, widths = signal_groups(pins, width, height)

    print(f"{name}: die {microns(width)} x {microns(height)} um, "
          f"{sum(len(positions) for positions in groups.values())} signal pins")
    print()
    print(pin_table(groups, widths))
    print()
    print(supply_table(pins))
    print()
    print(blockage_table(blockages))


if __name__ == "__main__":
    main()
