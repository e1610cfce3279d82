#!/usr/bin/env python3
# ==============================================================================
# wire_delta.py            Wire and vias of the changed nets, by layer
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice import net_statements, read_changes, segment, split_routing, via  # noqa: E402


def wiring(text, statements, name):
    lengths = collections.Counter()
    vias = collections.Counter()
    if name not in statements:
        return lengths, vias
    start, end = statements[name]
    _, elements = split_routing(text[start:end])
    for element in elements:
        plain = segment(element)
        if plain:
            layer, x1, y1, x2, y2 = plain
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
        cut = via(element)
        if cut:
            vias[cut[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    changes = read_changes(args.nets)
    before = open(args.before).read()
    after = open(args.after).read()
    before_statements = net_statements(before)
    after_statements = net_statements(after)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after).group(1))

    lengths = collections.Counter()
    vias = collections.Counter()
    for name in changes:
        old_lengths, old_vias = wiring(before, before_statements, name)
        new_lengths, new_vias = wiring(after, after_statements, name)
        lengths.update(new_lengths)
        lengths.subtract(old_lengths)
        vias.update(new_vias)
        vias.subtract(old_vias)

    print(f"Wire of the {len(changes)} changed nets, after minus before (centre lines)")
    print(f"{'Layer':6s} {'Wire (um)':>10s}")
    for layer in sorted(lengths):
        print(f"{layer:6s} {lengths[layer] / units:>10.1f}")
    print(f"{'all':6s} {sum(lengths.values()) / units:>10.1f}")
    print(f"{'Via':6s} {'Count':>10s}")
    for name in sorted(vias):
        print(f"{name:6s} {vias[name]:>+10d}")


if __name__ == "__main__":
    main()
