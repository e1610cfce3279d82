#!/usr/bin/env python3
# ==============================================================================
# report_units.py          Cells, area and flavours of a netlist by unit
# ==============================================================================
"""Count the cells of a flat netlist by top-level unit.

Instance names carry the path of their unit (u_scorer.g_lane[0]..), so the
first part of the name gives the unit. The SLVT share is held to the limit of
the specification, and the standard-cell area is written for the floorplan.
From the hierarchical netlist of the build that keeps the unit borders, the
paths of the synchronizer instances are listed for the scan stitch.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SLVT_LIMIT = 0.25
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_areas(paths):
    areas, macros = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[found.end():found.end() + 4000])
            areas.setdefault(found.group(1), float(area.group(1)) if area else 0.0)
            if "fakeram" in found.group(1):
                macros.add(found.group(1))
    return areas, macros


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def flavour(cell):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return label
    return "macro"


def module_paths(netlist, top, pattern):
    """Instance paths of every module whose name matches pattern, below top."""
    children = defaultdict(list)
    module = None
    for line in Path(netlist).read_text().splitlines():
        start = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
        if start:
            module = start.group(1).lstrip("\\")
            continue
        found = INSTANCE.match(line)
        if module and found and found.group(1) != "module":
            children[module].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    paths = []
    todo = [(top, "")]
    while todo:
        name, path = todo.pop()
        for child, instance in children.get(name, []):
            full = f"{path}.{instance}" if path else instance
            if re.fullmatch(pattern, child):
                paths.append(full)
            elif child in children:
                todo.append((child, full))
    return sorted(paths)


def count(netlist, areas, macros):
    """Cells, registers and area by unit, and the flavours, of a flat netlist."""
    result = {"cells": defaultdict(int), "registers": defaultdict(int), "area": defaultdict(float),
              "flavours": defaultdict(int)}
    unknown = set()
    for line in Path(netlist).read_text().splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = found.groups()
        if cell not in areas:
            unknown.add(cell)
            continue
        if cell in macros:
            continue
        unit = unit_of(name)
        result["cells"][unit] += 1
        result["area"][unit] += areas[cell]
        result["flavours"][flavour(cell)] += 1
        if cell.startswith(("DFF", "SDF")):
            result["registers"][unit] += 1
    if unknown:
        sys.exit(f"report_units: cells without Liberty in {netlist}: {' '.join(sorted(unknown))}")
    result["total"] = sum(result["cells"].values())
    result["area_total"] = sum(result["area"].values())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--units-netlist", help="netlist of the build that keeps the unit borders")
    parser.add_argument("--area-out", help="file for the standard-cell area in um2")
    parser.add_argument("--hier", help="hierarchical netlist of the same run")
    parser.add_argument("--top", default="fme")
    parser.add_argument("--sync-out", help="file for the synchronizer instance paths")
    args = parser.parse_args()

    areas, macros = read_areas(args.libs)
    layout = count(args.netlist, areas, macros)
    units = count(args.units_netlist, areas, macros) if args.units_netlist else layout

    print(f"Cells by unit, macros left out, from {args.units_netlist or args.netlist}")
    print()
    print(f"{'unit':24} {'cells':>8} {'registers':>10} {'area_um2':>10}")
    for unit in sorted(units["cells"], key=lambda key: -units["cells"][key]):
        print(f"{unit:24} {units['cells'][unit]:8d} {units['registers'][unit]:10d} {units['area'][unit]:10.1f}")
    print(f"{'total':24} {units['total']:8d} {sum(units['registers'].values()):10d} {units['area_total']:10.1f}")
    print()
    print(f"Layout netlist {args.netlist}: {layout['total']} cells, "
          f"{sum(layout['registers'].values())} registers, {layout['area_total']:.1f} um2")
    for label in ("RVT", "LVT", "SLVT"):
        print(f"{label:5} {layout['flavours'][label]:8d} cells {100.0 * layout['flavours'][label] / max(layout['total'], 1):6.2f} %")
    share = layout["flavours"]["SLVT"] / max(layout["total"], 1)
    print(f"SLVT share {100.0 * share:.2f} % against a limit of {100.0 * SLVT_LIMIT:.0f} %")

    if args.area_out:
        Path(args.area_out).write_text(f"{layout['area_total']:.1f}\n")
    if args.hier and args.sync_out:
        syncs = module_paths(args.hier, args.top, r"fme_sync(\$\d+|__\w+)?")
        if not syncs:
            sys.exit("report_units: no synchronizer instance in the netlist")
        Path(args.sync_out).write_text("".join(path + "\n" for path in syncs))
        print(f"Synchronizers: {len(syncs)} instances of fme_sync")
    if share > SLVT_LIMIT:
        sys.exit("report_units: the SLVT share is over its limit")


if __name__ == "__main__":
    main()
