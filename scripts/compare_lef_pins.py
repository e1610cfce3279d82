#!/usr/bin/env python3
# ==============================================================================
# compare_lef_pins.py      Pins of two abstracts of one block
# ==============================================================================
"""Compare the pins of a block's LEF with those of a reference LEF."""

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    """Map each pin of the first macro to its direction, use and shapes."""
    pins = {}
    name = None
    pin = None
    layer = None
    in_macro = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if in_macro:
                break
            in_macro = True
            continue
        if not in_macro:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": []}
            pins[name] = pin
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(values) != 4:
                sys.exit(f"compare_lef_pins: unparsed line {number} of {path}: {line.strip()}")
            pin["shapes"].append((layer, tuple(round(float(value), 4) for value in values)))
    if not pins:
        sys.exit(f"compare_lef_pins: no pin found in {path}")
    for pin in pins.values():
        pin["shapes"].sort()
    return pins


def move_first_pin(source, target):
    """Write a copy of a LEF whose first pin rectangle is 0.1 um to the right."""
    lines = Path(source).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.split()[:1] == ["RECT"]:
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            values[0] += 0.1
            values[2] += 0.1
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = indent + "RECT " + " ".join(f"{value:g}" for value in values) + " ;\n"
            break
    Path(target).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("lef")
    parser.add_argument("--move-first-pin", metavar="OUT",
                        help="write a copy of LEF with its first pin moved, and compare nothing")
    args = parser.parse_args()

    if args.move_first_pin:
        move_first_pin(args.lef, args.move_first_pin)
        return 0

    reference = read_pins(args.reference)
    pins = read_pins(args.lef)
    faults = []
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"{name} is missing")
        elif name not in reference:
            faults.append(f"{name} is new")
        elif pins[name] != reference[name]:
            for key in ("direction", "use", "shapes"):
                if pins[name][key] != reference[name][key]:
                    faults.append(f"{name} differs in {key}")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"pins: {len(faults)} of {len(reference)} differ from {args.reference}")
        return 1
    print(f"pins: all {len(pins)} pins and {shapes} shapes equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
