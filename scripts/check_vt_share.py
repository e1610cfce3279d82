#!/usr/bin/env python3
# ==============================================================================
# check_vt_share.py        Standard cells by threshold flavour
# ==============================================================================
"""Count the standard cells of a netlist or DEF by threshold flavour.

The share of SLVT cells is taken over the standard cells that carry logic.
Physical-only cells are left out: fill (FILLER*), taps and end caps
(TAPCELL*) and decaps (DECAP*). Macros are not standard cells and are
counted apart. A cell that is neither an ASAP7 cell nor a named macro fails
the check, because its flavour is unknown.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
import netlist as verilog  # noqa: E402

CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("FILLER*", "TAPCELL*", "DECAP*")


def def_cells(path):
    """Master of every component in the COMPONENTS section of a DEF."""
    cells = []
    text = Path(path).read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    for statement in match.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"unreadable component: {statement.strip()[:80]}")
        cells.append(tokens[2])
    if len(cells) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def netlist_cells(path):
    return [instance.cell for instance in verilog.read(path).instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--macros", nargs="*", default=["fakeram*"], help="patterns of macro names")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            cells = def_cells(args.design)
        else:
            cells = netlist_cells(args.design)
    except (OSError, ValueError, verilog.NetlistError) as error:
        print(f"vt share: cannot read {args.design}: {error}")
        return 1

    # Count
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    unknown = {}
    for cell in cells:
        match = CELL.match(cell)
        if match:
            if any(fnmatch.fnmatch(match.group("base"), pattern) for pattern in PHYSICAL_ONLY):
                physical += 1
            else:
                counts[FLAVOURS[match.group("flavour")]] += 1
        elif any(fnmatch.fnmatch(cell, pattern) for pattern in args.macros):
            macros += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1

    standard = sum(counts.values())
    print(f"Threshold flavours of {args.design}")
    for name, count in counts.items():
        share = 100.0 * count / standard if standard else 0.0
        print(f"  {name:5} {count:8d}  {share:5.1f} %")
    print(f"  standard cells {standard:8d}")
    print(f"  left out: {physical} fill, tap and decap cells ({', '.join(PHYSICAL_ONLY)}), {macros} macros")

    # Verdict
    status = 0
    for cell, count in sorted(unknown.items()):
        print(f"  unknown cell {cell}: {count}")
        status = 1
    if standard == 0:
        print("vt share: no standard cells")
        return 1
    share = 100.0 * counts["SLVT"] / standard
    if share > args.max_slvt_pct:
        print(f"vt share: SLVT {share:.1f} % is above the {args.max_slvt_pct:g} % limit")
        status = 1
    print(f"vt share: SLVT {share:.1f} % (limit {args.max_slvt_pct:g} %): {'pass' if status == 0 else 'fail'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
