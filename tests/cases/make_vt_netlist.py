#!/usr/bin/env python3
# ==============================================================================
# make_vt_netlist.py       Small netlist with a chosen SLVT share
# ==============================================================================
"""Write a flat netlist of twenty logic cells, of which --slvt are SLVT."""

import argparse

LOGIC = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--slvt", type=int, required=True, help="SLVT cells of the twenty")
    args = parser.parse_args()

    lines = ["module fme (a, y);", "  input a;", "  output y;"]
    previous = "a"
    for index in range(LOGIC):
        flavour = "SL" if index < args.slvt else ("L", "R")[index % 2]
        net = "y" if index == LOGIC - 1 else f"n{index}"
        if net != "y":
            lines.append(f"  wire {net};")
        lines.append(f"  INVx1_ASAP7_75t_{flavour} inverter{index} (.A({previous}), .Y({net}));")
        previous = net
    # SLVT fill, tap and decap cells and a macro, which the share leaves out
    for index, cell in enumerate(["FILLER", "FILLERxp5", "TAPCELL", "DECAPx1", "DECAPx10"] * 2):
        lines.append(f"  {cell}_ASAP7_75t_SL physical{index} ();")
    lines.append("  fakeram_256x64 macro0 ();")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
