#!/usr/bin/env python3
# ==============================================================================
# derive_stack.py          Seven-layer technology files from the kit
# ==============================================================================
"""Write the M1 to M7 technology files of the fme block.

The cost-reduced stack drops M8 and M9, and with them the cut layers V7 and
V8 and the V9 and Pad layers, which stack only on M9. Every layer, via, via
rule, track and RC entry that names one of these layers is left out, and all
other lines are copied unchanged.
"""

import argparse
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
TOP_METAL = 7


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def lef_blocks(lines):
    """Yield (kind, name, lines) for each top-level statement of a LEF file."""
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not start:
            yield None, None, [line]
            index += 1
            continue
        kind, name = start.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        block = [line]
        index += 1
        while index < len(lines):
            block.append(lines[index])
            index += 1
            if end.match(block[-1]):
                break
        else:
            sys.exit(f"derive_stack: {kind} {name} has no END line")
        yield kind, name, block


def block_layers(block):
    return {m.group(1) for line in block for m in [re.match(r"^\s*LAYER\s+(\S+)\s*;", line)] if m}


def derive_lef(source, target, removed):
    kept = []
    for kind, name, block in lef_blocks(source.read_text().splitlines(keepends=True)):
        if kind == "LAYER" and name in REMOVED:
            removed.append(f"tech LEF   layer   {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            named = sorted(block_layers(block) & set(REMOVED))
            if named:
                removed.append(f"tech LEF   {kind.lower():7} {name} ({' '.join(named)})")
                continue
        kept.extend(block)

    # No remaining statement may name a removed layer
    text = "".join(kept)
    for layer in REMOVED:
        if re.search(r"\bLAYER\s+" + layer + r"\s*;", text):
            sys.exit(f"derive_stack: {layer} is still named in {target.name}")
    target.write_text(text)


# ------------------------------------------------------------------------------
# Tracks and layer RC
# ------------------------------------------------------------------------------

def derive_lines(source, target, pattern, label, removed):
    kept = []
    for line in source.read_text().splitlines(keepends=True):
        found = re.search(pattern, line)
        if found and found.group(1) in REMOVED:
            removed.append(f"{label:10} {line.strip()}")
            continue
        kept.append(line)
    target.write_text("".join(kept))


# ------------------------------------------------------------------------------
# OpenRCX rules
# ------------------------------------------------------------------------------

def derive_rcx(source, target, removed):
    """Drop the metals above M7 and every table that couples to them.

    M7 becomes the top metal, so its UNDER and DIAGUNDER sections keep their
    headers with no widths, and its OVERUNDER section goes, as the kit writes
    its own top metal. The layer count follows, because the extractor indexes
    the tables of a wire between two metals by it.
    """
    header = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
    table = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)(?:\s+UNDER\s+(\d+))?\s*$")

    # Split into the preamble, one chunk per header or table, and the tail
    preamble, chunks, tail = [], [], []
    for line in source.read_text().splitlines(keepends=True):
        if tail or line.startswith("END DensityModel"):
            tail.append(line)
        elif header.match(line) or table.match(line):
            chunks.append([line])
        elif chunks:
            chunks[-1].append(line)
        else:
            preamble.append(line)

    kept = []
    for line in preamble:
        if line.startswith("LayerCount"):
            removed.append(f"rcx rules  {line.strip()}, now LayerCount {TOP_METAL}")
            line = f"LayerCount {TOP_METAL}\n"
        kept.append(line)

    # Tables left out, by the metal of the wire and the kind of its section
    dropped = {}
    for chunk in chunks:
        section = header.match(chunk[0])
        if section:
            metal, kind = int(section.group(1)), section.group(2)
            if metal > TOP_METAL:
                continue
            if metal == TOP_METAL and kind == "OVERUNDER":
                removed.append(f"rcx rules  Metal {metal} OVERUNDER section header")
            elif metal == TOP_METAL and kind in ("UNDER", "DIAGUNDER"):
                width = chunk[1].strip() if len(chunk) > 1 else ""
                removed.append(f"rcx rules  Metal {metal} {kind} section: '{width}' now 'WIDTH Table 0 entries:'")
                kept.extend([chunk[0], "WIDTH Table 0 entries: \n", "\n"])
            else:
                kept.extend(chunk)
            continue
        entry = table.match(chunk[0])
        metal, kind = int(entry.group(1)), entry.group(2)
        if entry.group(4):
            kind = "OVERUNDER"
        layers = [int(value) for value in (entry.group(1), entry.group(3), entry.group(4)) if value]
        if max(layers) > TOP_METAL:
            dropped[(metal, kind)] = dropped.get((metal, kind), 0) + 1
            continue
        kept.extend(chunk)
    kept.extend(tail)

    for (metal, kind), count in sorted(dropped.items()):
        what = "section and every table" if metal > TOP_METAL else f"tables with a metal above M{TOP_METAL}"
        removed.append(f"rcx rules  Metal {metal} {kind}: {what} ({count})")
    removed.append(f"rcx rules  {sum(dropped.values())} tables in all; every other line unchanged")
    target.write_text("".join(kept))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, type=Path, help="the kit's ASAP7 platform folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the derived files")
    args = parser.parse_args()

    platform = args.platform
    args.out.mkdir(parents=True, exist_ok=True)
    removed = []

    derive_lef(platform / "lef" / "asap7_tech_1x_201209.lef", args.out / "tech_7layer.lef", removed)
    derive_lines(platform / "openRoad" / "make_tracks.tcl", args.out / "make_tracks.tcl",
                 r"^\s*make_tracks\s+(\S+)", "tracks", removed)
    derive_lines(platform / "setRC.tcl", args.out / "setRC.tcl",
                 r"-(?:layer|via)\s+(\S+)", "setRC", removed)
    derive_rcx(platform / "rcx_patterns.rules", args.out / "rcx_patterns.rules", removed)

    print(f"Removed from the kit's stack ({', '.join(REMOVED)}):")
    for line in removed:
        print(f"  {line}")
    (args.out / "removed.txt").write_text("".join(line + "\n" for line in removed))


if __name__ == "__main__":
    main()
