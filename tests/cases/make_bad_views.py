#!/usr/bin/env python3
# ==============================================================================
# make_bad_views.py        Liberty views with faults for the view check
# ==============================================================================
"""Copy of a Liberty view with faults that the view check must report."""

import argparse
import re

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"group opened on line {start + 1} is not closed")


def timing_groups(lines, pin, related, kind, early):
    """(first, last) line of each timing group of pin that matches."""
    opening = [index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{']
    if len(opening) != 1:
        raise SystemExit(f"expected one pin {pin}, found {len(opening)}")
    found = []
    index = opening[0] + 1
    last = group_end(lines, opening[0])
    while index < last:
        if lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            body = "".join(lines[index:end])
            if (f'related_pin : "{related}";' in body and f"timing_type : {kind};" in body
                    and ("sdf_cond" in body) == early):
                found.append((index, end))
            index = end
        index += 1
    if not found:
        raise SystemExit(f"no {kind} group from {related} at pin {pin}")
    return found


def add_to_tables(lines, first, last, names, amount):
    """Adds amount to every value of the named tables between two lines."""
    inside = False
    for index in range(first, last):
        stripped = lines[index].strip()
        if stripped.endswith("{"):
            inside = stripped.split("(")[0] in names
        elif stripped == "}":
            inside = False
        elif inside and stripped.startswith(("values(", '"')):
            lines[index] = NUMBER.sub(lambda match: f"{float(match.group()) + amount:g}", lines[index])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the slow Liberty view")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unreadable", action="store_true", help="add one line that is no Liberty")
    parser.add_argument("--shift", action="store_true", help="faults of a scan shift view")
    args = parser.parse_args()

    lines = open(args.liberty).readlines()
    if args.shift:
        # The late clock-to-output of scan_out[3] 30 ps faster
        for first, last in timing_groups(lines, "scan_out[3]", "core_clk", "rising_edge", False):
            add_to_tables(lines, first, last, {"cell_rise", "cell_fall"}, -30.0)

        # The setup check of scan_in[7] 30 ps shorter
        for first, last in timing_groups(lines, "scan_in[7]", "ahb_hclk", "setup_rising", False):
            add_to_tables(lines, first, last, {"rise_constraint", "fall_constraint"}, -30.0)

        # The library named as the functional view of the corner
        named = [index for index, line in enumerate(lines) if re.match(r"library \(\w+_shift_\w+\) \{$", line.strip())]
        if len(named) != 1:
            raise SystemExit(f"expected one shift library in {args.liberty}, found {len(named)}")
        lines[named[0]] = lines[named[0]].replace("_shift_", "_")
    elif args.unreadable:
        cell = next(index for index, line in enumerate(lines) if line.strip().startswith("cell ("))
        lines.insert(cell + 1, "    area 22142.945\n")
    else:
        # The late arc from core_rst_n to kp_tready 20 ps slower
        for first, last in timing_groups(lines, "kp_tready", "core_rst_n", "combinational", False):
            add_to_tables(lines, first, last, {"cell_rise", "cell_fall"}, 20.0)

        # The hold check of hom_ready 20 ps longer
        for first, last in timing_groups(lines, "hom_ready", "core_clk", "hold_rising", False):
            add_to_tables(lines, first, last, {"rise_constraint", "fall_constraint"}, 20.0)

    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
