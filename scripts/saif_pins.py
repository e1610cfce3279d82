#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py             Net activity of a flat netlist onto cell pins
# ==============================================================================
"""Write the activity of every cell pin from a SAIF file that holds nets.

The simulator dumps the nets of the flat netlist but not the ports of the
kit's cells, while the power analysis reads activity by pin. Every cell pin
takes the activity of the net it is connected to, which is exact for a run
without delays. Instances that the SAIF already holds as scopes (the macro
models) are copied as they are. Pins tied to a constant are written as held.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
import netlist as verilog  # noqa: E402

ENTRY = re.compile(r"^\((\S+)\s+(\(T0 \d+\).*)\)\s*$")
SPECIAL = re.compile(r"([\[\]\\/.()$])")


def bare(name):
    """Name without the Verilog escape or the SAIF backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def saif_name(name):
    return SPECIAL.sub(r"\\\1", bare(name))


# ------------------------------------------------------------------------------
# Net SAIF
# ------------------------------------------------------------------------------

def parse_saif(path, scope):
    """Net entries of the scope and the entries of each child scope.

    The file is read as nested lists: every '(' that opens INSTANCE, NET or
    PORT pushes, every lone ')' pops one of them.
    """
    header, nets, children = [], {}, {}
    stack = []
    target = scope.split("/")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE"):
                stack.append(("INSTANCE", bare(text.split(None, 1)[1])))
                continue
            if text in ("(NET", "(PORT"):
                stack.append((text[1:], None))
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            entry = ENTRY.match(text)
            if entry:
                instances = [name for kind, name in stack if kind == "INSTANCE"]
                if instances == target:
                    nets[bare(entry.group(1))] = entry.group(2)
                elif len(instances) == len(target) + 1 and instances[:-1] == target:
                    children.setdefault(instances[-1], {})[bare(entry.group(1))] = entry.group(2)
                continue
            if not stack and text.startswith("("):
                header.append(text)
    return header, nets, children


# ------------------------------------------------------------------------------
# Pin SAIF
# ------------------------------------------------------------------------------

def duration_of(header):
    for text in header:
        found = re.match(r"\(DURATION\s+(\d+)\)", text)
        if found:
            return int(found.group(1))
    raise SystemExit("saif pins: no DURATION in the SAIF")


def constant_entry(value, duration):
    digits = re.sub(r"^\d*'[sS]?[bBoOdDhH]", "", value).replace("_", "")
    if digits == "1":
        return f"(T0 0) (T1 {duration}) (TX 0) (TC 0)"
    if set(digits) <= {"0"}:
        return f"(T0 {duration}) (T1 0) (TX 0) (TC 0)"
    return None


def write(out, header, scope, top_nets, cells, children):
    with open(out, "w") as handle:
        handle.write("(SAIFILE\n")
        for text in header:
            if text.startswith(("(SAIFILE", "(PROGRAM_NAME")):
                continue
            handle.write(text + "\n")
        for name in scope.split("/"):
            handle.write(f"(INSTANCE {saif_name(name)}\n")
        handle.write("(NET\n")
        for name, entry in top_nets.items():
            handle.write(f"({saif_name(name)} {entry})\n")
        handle.write(")\n")
        # Instance names stay unescaped, because the power analysis looks a
        # scope up by its name as written and unescapes only pin names
        for name, pins in cells:
            handle.write(f"(INSTANCE {bare(name)}\n(NET\n")
            for pin, entry in pins:
                handle.write(f"({saif_name(pin)} {entry})\n")
            handle.write(")\n)\n")
        for name, nets in children.items():
            handle.write(f"(INSTANCE {bare(name)}\n(NET\n")
            for net, entry in nets.items():
                handle.write(f"({saif_name(net)} {entry})\n")
            handle.write(")\n)\n")
        handle.write(")\n" * len(scope.split("/")))
        handle.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the design")
    parser.add_argument("--saif", required=True, help="SAIF of the simulation, by net")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF (fme_tb/dut)")
    parser.add_argument("--out", required=True, help="SAIF by cell pin")
    args = parser.parse_args()

    design = verilog.read(args.netlist)
    header, nets, children = parse_saif(args.saif, args.scope)
    duration = duration_of(header)
    if not nets:
        raise SystemExit(f"saif pins: no nets under {args.scope} in {args.saif}")

    cells, missing, tied, copied = [], set(), 0, 0
    for instance in design.instances:
        name = bare(instance.name)
        if name in children:
            copied += 1
            continue
        pins = []
        for pin, net in instance.pins.items():
            if net is None or isinstance(net, tuple):
                continue
            entry = nets.get(bare(net)) or nets.get(bare(design.net(net)))
            if entry is None:
                entry = constant_entry(net, duration)
                if entry is not None:
                    tied += 1
            if entry is None:
                missing.add(bare(net))
                continue
            pins.append((pin, entry))
        if pins:
            cells.append((name, pins))

    placed = {bare(instance.name) for instance in design.instances}
    children = {name: entries for name, entries in children.items() if name in placed}
    write(args.out, header, args.scope, nets, cells, children)
    pin_count = sum(len(pins) for _, pins in cells)
    print(f"saif pins: {pin_count} cell pins from {len(nets)} nets, {tied} tied, "
          f"{copied} macro scopes copied, {len(missing)} nets not in the SAIF")
    for name in sorted(missing)[:10]:
        print(f"  not in the SAIF: {name}")


if __name__ == "__main__":
    main()
