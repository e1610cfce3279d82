#!/usr/bin/env python3
# ==============================================================================
# hold_census.py           Hold cells and hold slack by endpoint class
# ==============================================================================
"""Reads the per-scene tables of flow/hold_census.tcl and sums, for each
class of endpoint, the hold cells on the worst hold paths, the delay they
add, and the slack left at the binding scene."""

import argparse
import csv
import re
import sys
from pathlib import Path

SCENES = ["func_ss", "func_ff", "shift_ss", "shift_ff"]


def endpoint_class(endpoint, startpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else ""
    start_port = "/" not in startpoint
    if "/" not in endpoint:
        return "output port"
    if re.search(r"u_macro/", endpoint):
        return "macro input from port" if start_port else "macro input"
    if pin == "SI":
        return "scan input from port" if start_port else "scan input"
    if start_port:
        if re.match(r"u_ingest\.entry_q\[", endpoint):
            return "keypoint beat register"
        return "data pin from port"
    if pin == "D":
        return "data pin"
    return "other pin " + pin


def read_scene(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--endpoints", type=Path, help="write one line per endpoint with hold cells")
    args = parser.parse_args()

    scenes = {}
    for scene in SCENES:
        path = args.folder / f"{scene}.tsv"
        if not path.exists():
            sys.exit(f"hold census: {path} is missing")
        scenes[scene] = read_scene(path)
        if not scenes[scene]:
            sys.exit(f"hold census: {path} holds no endpoint")

    endpoints = set()
    for rows in scenes.values():
        endpoints.update(rows)

    classes = {}
    lines = []
    for endpoint in sorted(endpoints):
        seen = {scene: rows[endpoint] for scene, rows in scenes.items() if endpoint in rows}
        cells = max(int(row["hold_cells"]) for row in seen.values())
        binding = min(seen, key=lambda scene: float(seen[scene]["slack"]))
        row = seen[binding]
        slack = float(row["slack"])
        added = float(row["hold_delay"])
        start = row["startpoint"]
        kind = endpoint_class(endpoint, start)
        entry = classes.setdefault(kind, {"endpoints": 0, "with_cells": 0, "cells": 0,
                                          "added": 0.0, "needed": 0.0, "slack": 0.0,
                                          "bound": {}})
        entry["endpoints"] += 1
        if cells:
            entry["with_cells"] += 1
            entry["cells"] += int(row["hold_cells"])
            entry["added"] += added
            entry["needed"] += max(0.0, added - slack)
            entry["slack"] += slack
            entry["bound"][binding] = entry["bound"].get(binding, 0) + 1
            lines.append(f"{endpoint}\t{start}\t{kind}\t{binding}\t{slack:.2f}\t{row['hold_cells']}\t{added:.2f}")

    print(f"{'Endpoint class':26s} {'All':>6s} {'W/cells':>7s} {'Cells':>6s} {'Added':>7s} "
          f"{'Needed':>7s} {'Left':>7s}  binding scene")
    total = {"endpoints": 0, "with_cells": 0, "cells": 0}
    for kind in sorted(classes, key=lambda k: -classes[k]["cells"]):
        entry = classes[kind]
        count = max(entry["with_cells"], 1)
        bound = " ".join(f"{scene}:{entry['bound'][scene]}" for scene in SCENES if scene in entry["bound"])
        print(f"{kind:26s} {entry['endpoints']:6d} {entry['with_cells']:7d} {entry['cells']:6d} "
              f"{entry['added'] / count:7.1f} {entry['needed'] / count:7.1f} {entry['slack'] / count:7.1f}  {bound}")
        for key in total:
            total[key] += entry[key]
    print(f"{'total':26s} {total['endpoints']:6d} {total['with_cells']:7d} {total['cells']:6d}")
    print("Added, needed and left are means in ps over the endpoints with hold cells, on the worst hold")
    print("path at the binding scene; needed is the added delay less the slack left.")

    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("endpoint\tstartpoint\tclass\tbinding\tslack\thold_cells\tadded\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
