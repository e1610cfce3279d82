#!/usr/bin/env python3
# ==============================================================================
# move_revision_bit.py     Move one revision bit to its other tie cell
# ==============================================================================
"""Copy a flat netlist with one revision bit moved to its other tie cell."""

import argparse
import collections
import os
import re
import sys

OUTPUT_PIN = {"hi": "H", "lo": "L"}
CELL_KIND = {"hi": "TIEHI", "lo": "TIELO"}
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def escaped(name):
    return "\\" + name + " "


def connections(text):
    """Pin connections of each net, counted over the whole netlist."""
    return collections.Counter(net for _, net in PIN.findall(text))


# ------------------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------------------

class TieCell:
    def __init__(self, match, side):
        self.side = side
        self.cell = match.group("cell")
        self.start = match.start("pins")
        self.end = match.end("pins")
        self.pins = {pin: net for pin, net in PIN.findall(match.group("pins"))}
        if not self.cell.startswith(CELL_KIND[side]):
            raise NetlistError(f"{match.group('name')} is a {self.cell}, not a {CELL_KIND[side]} cell")

    @property
    def output(self):
        return self.pins.get(OUTPUT_PIN[self.side], "")


def find_cell(text, prefix, side, bit):
    name = f"{prefix}.u_rev_{side}_{bit}"
    pattern = re.compile(r"[ \t]*(?P<cell>\w+)\s+(?P<name>" + re.escape(escaped(name)) + r")\s*\((?P<pins>[^;]*)\)\s*;")

    # The name is found as text first, because a pattern that starts with the
    # cell type takes about a second for each search of the whole netlist
    found = []
    position = text.find(escaped(name))
    while position >= 0:
        match = pattern.match(text, text.rfind("\n", 0, position) + 1)
        if match:
            found.append(match)
        position = text.find(escaped(name), position + 1)
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances named {name}, expected exactly one")
    return TieCell(found[0], side)


def revision_cells(text, loads, prefix, bit):
    """The driving and the open tie cell of one bit."""
    net = "\\" + f"{prefix}.rev[{bit}]"
    cells = [find_cell(text, prefix, side, bit) for side in ("hi", "lo")]
    drivers = [cell for cell in cells if cell.output == net]
    if len(drivers) != 1:
        raise NetlistError(f"{net} is driven by {len(drivers)} of its two tie cells, expected exactly one")
    driver = drivers[0]
    spare = cells[1] if driver is cells[0] else cells[0]

    # The open cell may carry a net of its own, but nothing may load it
    if spare.output and loads[spare.output] != 1:
        raise NetlistError(f"the open tie cell of bit {bit} drives {spare.output}, which has loads")
    if loads[net] < 2:
        raise NetlistError(f"{net} has no load")
    return net, driver, spare


def revision(text, prefix):
    value = 0
    loads = connections(text)
    for bit in range(8):
        _, driver, _ = revision_cells(text, loads, prefix, bit)
        value |= (driver.side == "hi") << bit
    return value


# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

def connect(text, cell, net):
    """The cell's output pin on net, or open where net is empty."""
    pin = OUTPUT_PIN[cell.side]
    pins = text[cell.start:cell.end]
    written = net + " " if net.startswith("\\") else net
    wire = f".{pin}({written})"
    pattern = re.compile(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)")
    if pattern.search(pins):
        pins = pattern.sub(lambda _: wire, pins, count=1)
    elif pins.strip():
        pins = pins.rstrip() + f",\n    {wire}"
    else:
        pins = wire
    return text[:cell.start] + pins + text[cell.end:]


def move(text, prefix, bit):
    net, driver, spare = revision_cells(text, connections(text), prefix, bit)

    # Edit the later cell first, so that the earlier one keeps its offsets
    for cell, target in sorted(((driver, ""), (spare, net)), key=lambda pair: -pair[0].start):
        text = connect(text, cell, target)
    return text, driver, spare


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def identifier(text):
    value = int(text, 16)
    if not 0 <= value < 1 << 32:
        raise argparse.ArgumentTypeError(f"{text} is no 32-bit ID")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--bit", type=int, required=True, choices=range(8))
    parser.add_argument("--prefix", default="u_regs.u_revision", help="instance path of the revision cells")
    parser.add_argument("--as-is-id", type=identifier, help="ID that the netlist as it is must give, in hex")
    parser.add_argument("--moved-id", type=identifier, help="ID that the copy must give, in hex")
    args = parser.parse_args()

    if args.as_is_id is not None and args.moved_id is not None and args.as_is_id ^ args.moved_id != 1 << args.bit:
        print(f"move revision bit: IDs {args.as_is_id:08X} and {args.moved_id:08X} differ in more than bit {args.bit}")
        return 1

    if os.path.realpath(args.netlist) == os.path.realpath(args.output):
        print("move revision bit: the output must be a copy, not the netlist itself")
        return 1
    try:
        with open(args.netlist) as source:
            text = source.read()
        before = revision(text, args.prefix)
        moved, driver, spare = move(text, args.prefix, args.bit)
        after = revision(moved, args.prefix)
    except (OSError, NetlistError) as error:
        print(f"move revision bit: {error}")
        return 1

    # The copy must differ in exactly this bit
    if after != before ^ (1 << args.bit):
        print(f"move revision bit: revision {before:02x} became {after:02x}, not bit {args.bit} alone")
        return 1

    # The cells must give the revision byte of each expected ID
    for name, value, expected in (("netlist", before, args.as_is_id), ("copy", after, args.moved_id)):
        if expected is not None and value != expected & 0xFF:
            print(f"move revision bit: the {name} gives revision {value:02x}, ID {expected:08X} needs "
                  f"{expected & 0xFF:02x}")
            return 1

    with open(args.output, "w") as out:
        out.write(moved)
    print(f"bit {args.bit}: {args.prefix}.rev[{args.bit}] moved from u_rev_{driver.side}_{args.bit} "
          f"({driver.cell}) to u_rev_{spare.side}_{args.bit} ({spare.cell})")
    print(f"revision {before:02x} -> {after:02x}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
