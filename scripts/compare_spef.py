#!/usr/bin/env python3
# ==============================================================================
# compare_spef.py          Net resistance and capacitance of two SPEFs
# ==============================================================================
"""Compare the total capacitance and resistance of every net in two SPEF files."""

import argparse
import re
import sys

LIMIT_PCT = 0.5


def read_spef(path):
    """Return {net: [capacitance, resistance]} in the file's own units."""
    names, nets = {}, {}
    section, net = None, None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "header"
            elif key == "*D_NET":
                net = names.get(words[1], words[1])
                if net in nets:
                    sys.exit(f"{path}:{number}: net {net} given twice")
                nets[net] = [float(words[2]), 0.0]
                section = "net"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = key
            elif key == "*END":
                section, net = None, None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "header" and len(words) in (2, 3) and words[1] in ("I", "O", "B"):
                pass
            elif section == "*RES" and len(words) == 4:
                nets[net][1] += float(words[3])
            elif section == "*CAP" and len(words) in (3, 4):
                pass
            elif section == "*CONN" and key in ("*I", "*P", "*D", "*C", "*L", "*S"):
                pass
            elif section in (None, "header") and (key.startswith("*") or key.startswith("//")):
                pass
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no net found")
    return nets


def nets_on_layer(path, layer):
    """Names of the signal nets of a DEF with wires on the given layer."""
    found, net, inside = set(), None, False
    wire = re.compile(r"\b(?:ROUTED|NEW)\s+" + re.escape(layer) + r"\b")
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                if net and wire.search(line):
                    found.add(net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--def", dest="def_file", help="DEF of both files, to count the changed nets on --layer")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    other = read_spef(args.spef)
    failed = []

    missing = sorted(set(reference) ^ set(other))
    if missing:
        failed.append(f"{len(missing)} nets in one file only, first {missing[0]}")

    common = sorted(set(reference) & set(other))
    total = {}
    for index, name in enumerate(("capacitance", "resistance")):
        ours = sum(reference[net][index] for net in common)
        theirs = sum(other[net][index] for net in common)
        change = 100.0 * (theirs - ours) / ours
        total[name] = (ours, theirs, change)
        if abs(change) > LIMIT_PCT:
            failed.append(f"total {name} {change:+.3f} %, over {LIMIT_PCT} %")

    # Nets by relative change of capacitance
    bins = {"equal": 0, "under 0.5 %": 0, "0.5 to 2 %": 0, "2 to 5 %": 0, "5 % and more": 0}
    changes = []
    for net in common:
        ours, theirs = reference[net][0], other[net][0]
        change = 100.0 * (theirs - ours) / ours if ours > 0 else 0.0
        size = abs(change)
        if theirs == ours:
            bins["equal"] += 1
        elif size < 0.5:
            bins["under 0.5 %"] += 1
        elif size < 2.0:
            bins["0.5 to 2 %"] += 1
        elif size < 5.0:
            bins["2 to 5 %"] += 1
        else:
            bins["5 % and more"] += 1
        changes.append((abs(theirs - ours), net, ours, theirs, change))
    resistance_changes = sorted(((abs(other[net][1] - reference[net][1]), net) for net in common), reverse=True)

    print(f"{args.label}: {args.spef}")
    print(f"reference: {args.reference}")
    print(f"nets compared {len(common)}")
    print(f"total capacitance {total['capacitance'][0]:12.4f} {total['capacitance'][1]:12.4f} pF "
          f"{total['capacitance'][2]:+8.3f} %")
    print(f"total resistance  {total['resistance'][0]:12.0f} {total['resistance'][1]:12.0f} ohm "
          f"{total['resistance'][2]:+8.3f} %")
    print("nets by change of capacitance:")
    for name, count in bins.items():
        print(f"  {name:14s} {count:7d}")
    print("largest changes of capacitance (fF):")
    for _, net, ours, theirs, change in sorted(changes, reverse=True)[:10]:
        print(f"  {net:44s} {1000 * ours:9.3f} {1000 * theirs:9.3f} {change:+7.1f} %")
    if args.def_file:
        on_layer = nets_on_layer(args.def_file, args.layer)
        changed = [net for _, net, ours, theirs, _ in changes if ours != theirs]
        flat = {re.sub(r"\W", "_", net) for net in on_layer}
        with_layer = sum(1 for net in changed if net in on_layer or re.sub(r"\W", "_", net) in flat)
        print(f"changed nets with wires on {args.layer}: {with_layer} of {len(changed)} "
              f"({len(on_layer)} nets have wires on {args.layer})")
    print(f"largest change of resistance: {resistance_changes[0][1]} {resistance_changes[0][0]:.3f} ohm")

    for line in failed:
        print(f"FAIL  {line}")
    if failed:
        sys.exit(1)
    print(f"PASS  total capacitance and resistance within {LIMIT_PCT} %")


if __name__ == "__main__":
    main()
