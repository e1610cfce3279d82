#!/usr/bin/env python3
# ==============================================================================
# make_gds.py              Small GDS with an optional M8 rectangle
# ==============================================================================
"""Write a small GDS on the kit's layer numbers, with one M8 box if asked."""

import argparse

import klayout.db as db

M1, M2, M7, M8 = (19, 0), (20, 0), (70, 0), (80, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--above-m7", action="store_true", help="add one M8 rectangle")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fme")
    cell = layout.create_cell("unit")

    # A 3 x 2 array of one cell, so that placed shapes are counted per placement
    cell.shapes(layout.layer(*M1)).insert(db.Box(0, 0, 500, 72))
    cell.shapes(layout.layer(*M2)).insert(db.Box(0, 100, 500, 172))
    array = db.CellInstArray(cell.cell_index(), db.Trans(), db.Vector(1000, 0), db.Vector(0, 1000), 3, 2)
    top.insert(array)
    top.shapes(layout.layer(*M7)).insert(db.Box(0, 0, 3000, 400))
    if args.above_m7:
        top.shapes(layout.layer(*M8)).insert(db.Box(0, 500, 3000, 900))

    layout.write(args.out)


if __name__ == "__main__":
    main()
