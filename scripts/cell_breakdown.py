#!/usr/bin/env python3
# ==============================================================================
# cell_breakdown.py        Placed cells of a layout by origin
# ==============================================================================

import argparse
import re
import sys
from collections import Counter


def def_components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cell breakdown: no COMPONENTS section in {path}")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def netlist_instances(path):
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", open(path).read(), re.M):
        names.add(match.group(1).lstrip("\\"))
    if not names:
        sys.exit(f"cell breakdown: no instance read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def")
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--before-scan", required=True, help="DEF before the scan chains are stitched")
    parser.add_argument("--after-scan", required=True, help="DEF after the scan chains are stitched")
    args = parser.parse_args()

    final = def_components(args.final_def)
    synthesis = netlist_instances(args.synth_netlist)
    scan = set(def_components(args.after_scan)) - set(def_components(args.before_scan))

    counts = Counter()
    for name, master in final.items():
        if master.startswith("FILLER"):
            continue
        if master.startswith("TAPCELL"):
            kind = "taps and row ends"
        elif re.fullmatch(r"hold\d+", name):
            kind = "hold cells"
        elif re.match(r"clkbuf_|clkload", name) or name.endswith("_clock_buffer"):
            kind = "clock tree"
        elif name in synthesis:
            kind = "synthesis"
        elif name in scan:
            kind = "scan"
        else:
            kind = "repair"
        counts[kind] += 1

    macros = sum(1 for master in final.values() if master.startswith("fakeram"))
    counts["synthesis"] -= macros
    placed = sum(count for kind, count in counts.items() if kind != "taps and row ends")
    for kind in ["synthesis", "scan", "clock tree", "repair", "hold cells"]:
        print(f"{kind:18s} {counts[kind]:8d}")
    print(f"{'placed cells':18s} {placed:8d}")
    print(f"{'taps and row ends':18s} {counts['taps and row ends']:8d}")
    print(f"{'macros':18s} {macros:8d}")


if __name__ == "__main__":
    main()
