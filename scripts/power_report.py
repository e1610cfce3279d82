#!/usr/bin/env python3
# ==============================================================================
# power_report.py          Power of a placed layout by part and unit
# ==============================================================================
"""Report the power of a layout from its table of instance power.

Instance names carry the path of their unit (u_scorer.g_lane[0]..), so the
first part of a name gives its unit. Synthesis and placement also add cells
whose names carry no path (_012345_, rebuffer12). Each of those is given the
unit of the nearest named cell that its output reaches, or else of the cell
that drives it. Cells of the clock network whose name has no path are
counted as the clock tree, apart from the units.

With --compare, the same split is made of another table of instance power
(sign-off's, of a routed layout, with that layout's netlist), and the units
are set side by side.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
import netlist as verilog  # noqa: E402

KINDS = ("macro", "clock", "sequential", "combinational")
TREE = "(clock tree)"
TOP = "(top level)"
SPARES = "(spares)"


# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

class Library:
    """Pin directions and kinds of the cells, and the macros' clock pin energy."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()
        self.clock_energy = {}
        self.voltage = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read(), "fakeram" in Path(path).name)

    def read(self, text, macro):
        if self.voltage is None:
            found = re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", text)
            if found:
                self.voltage = float(found.group(1))
        starts = [(found.start(), found.group(1)) for found in
                  re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if macro:
                self.macros.add(name)
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                self.clock_gates.add(name)
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                self.sequential.add(name)
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pins):
                tail = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
                if direction and direction.group(1) == "output":
                    self.outputs[name].add(pin.group(2))
                if macro and pin.group(2) == "clk":
                    self.clock_energy[name] = clock_pin_energy(tail)


def clock_pin_energy(text):
    """Mean energy of one clock edge, in the library's unit (pJ for fakeram)."""
    values = []
    for table in re.finditer(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        numbers = re.search(r"values\s*\(([^;]*)\)", table.group(2))
        if numbers:
            values += [float(value) for value in re.findall(r"[-0-9.eE+]+", numbers.group(1))]
    return sum(values) / len(values) if values else 0.0


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def bare(name):
    return name[1:] if name.startswith("\\") else name


def named_unit(name):
    if name.startswith("SPARE_"):
        return SPARES
    if "." in name:
        return name.split(".", 1)[0]
    return None


def assign_units(netlist_path, library, clock_ports):
    """Unit of every instance, with the clock network apart."""
    design = verilog.read(netlist_path)
    driver, loads = {}, defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    for instance in design.instances:
        name = bare(instance.name)
        for pin, connection in instance.pins.items():
            if connection is None:
                continue
            # A macro bus is a concatenation of single bits
            if isinstance(connection, tuple):
                nets = [verilog.identifier(token) for token in connection if token not in "{},"]
            else:
                nets = [connection]
            for net in map(design.net, nets):
                if pin in library.outputs.get(instance.cell, ()):
                    driver[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)

    cells = {bare(instance.name): instance.cell for instance in design.instances}

    # Clock network: from the clock ports through every cell that is not a
    # register or a macro
    clock_cells = set()
    queue = deque(clock_ports)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name in loads[net]:
            cell = cells[name]
            if cell in library.sequential or cell in library.macros or name in clock_cells:
                continue
            clock_cells.add(name)
            for out in outputs[name]:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)

    units = {name: named_unit(name) for name in cells}
    for name in clock_cells:
        if units[name] is None:
            units[name] = TREE

    # Backward from named cells to the cells that feed them
    queue = deque(name for name, unit in units.items() if unit is not None and unit != TREE)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            source = driver.get(net)
            if source is not None and units[source] is None:
                units[source] = units[name]
                queue.append(source)

    # Forward to what is left, such as the output port buffers
    queue = deque(name for name, unit in units.items() if unit is not None and unit != TREE)
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            for sink in loads[net]:
                if units[sink] is None:
                    units[sink] = units[name]
                    queue.append(sink)

    for name, unit in units.items():
        if unit is None:
            units[name] = TOP
    return units


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows.append(fields)
    return rows


def kind_of(row, library):
    if row.get("kind"):
        return row["kind"]
    cell = row["cell"]
    if cell in library.macros:
        return "macro"
    if cell in library.clock_gates:
        return "clock"
    if cell in library.sequential:
        return "sequential"
    return "combinational"


def split(rows, units, library):
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for row in rows:
        name = row["instance"]
        unit = units.get(name, TOP)
        kind = kind_of(row, library)
        if unit == TREE:
            kind = "clock"
        power = float(row["total_w"])
        by_unit[unit][kind] += power
        by_unit[unit]["total"] += power
        if power > 0.0 or kind == "macro":
            counts[unit] += 1
    return by_unit, counts


def read_annotation(path):
    text = Path(path).read_text()
    counts = {name: int(value) for name, value in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M)}
    return counts


def unknown_nets(path):
    """Nets that the simulation held unknown for more than a tenth of the run."""
    text = Path(path).read_text()
    duration = int(re.search(r"\(DURATION\s+(\d+)\)", text).group(1))
    times = [int(value) for value in re.findall(r"\(TX (\d+)\)", text)]
    return sum(1 for value in times if value > duration / 10), len(times)


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def unit_order(by_unit):
    tail = [TREE, SPARES, TOP]
    units = sorted((unit for unit in by_unit if unit not in tail), key=lambda unit: -by_unit[unit]["total"])
    return units + [unit for unit in tail if unit in by_unit]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(args):
    library = Library(args.libs)
    work = Path(args.work)
    rows = read_instances(work / "instances.tsv")
    clock_rows = read_instances_plain(work / "clock_pins.tsv")
    clock_ports = [entry["pin"] for entry in clock_rows if "/" not in entry["pin"]]
    units = assign_units(args.netlist, library, clock_ports)
    by_unit, counts = split(rows, units, library)
    lines = []
    say = lines.append

    say("Placed power on the workload")
    say("=" * 78)
    say(f"layout      {args.layout}")
    say(f"netlist     {args.netlist}")
    say(f"activity    {args.saif}")
    if args.bench_log:
        verdict = [line.strip() for line in Path(args.bench_log).read_text().splitlines()
                   if line.startswith(("BENCH", "FIGURE"))]
        for line in verdict:
            say(f"bench       {line}")
    say("corner      TT, ideal clocks, wires estimated from placement" if args.layout != "-"
        else "corner      TT, ideal clocks, pin loads only")
    say("")

    # Annotation
    annotation = read_annotation(work / "annotation.txt")
    annotated = sum(value for name, value in annotation.items() if name != "unannotated")
    total_pins = annotated + annotation.get("unannotated", 0)
    share = 100.0 * annotated / total_pins if total_pins else 0.0
    say("Activity")
    say("-" * 78)
    say(f"pins annotated            {annotated:8d} of {total_pins:8d} ({share:6.2f} %)")
    if args.saif != "-" and Path(args.saif).exists():
        unknown, nets = unknown_nets(args.saif)
        say(f"nets unknown > 10 % of run {unknown:7d} of {nets:8d} (no toggles are counted while unknown)")
    unannotated = [line.strip() for line in (work / "unannotated.txt").read_text().splitlines()
                   if "/" in line]
    if unannotated:
        pins = defaultdict(int)
        for pin in unannotated:
            pins[pin.rsplit("/", 1)[1]] += 1
        listed = ", ".join(f"{pin} {count}" for pin, count in sorted(pins.items(), key=lambda item: -item[1]))
        say(f"pins not annotated        {listed} (pins on no net)")
    say("")

    # Parts
    totals = defaultdict(float)
    parts = defaultdict(lambda: defaultdict(float))
    for row in rows:
        kind = kind_of(row, library)
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            parts[kind][column] += float(row[column])
            totals[column] += float(row[column])
    say("Power by part (mW)")
    say("-" * 78)
    say(f"{'part':<34}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
    labels = {"macro": "macros (Liberty)", "clock": "cells on clock nets",
              "sequential": "registers and latches", "combinational": "combinational cells"}
    for kind in KINDS:
        values = parts[kind]
        say(f"{labels[kind]:<34}{milliwatts(values['internal_w']):>10}{milliwatts(values['switching_w']):>10}"
            f"{milliwatts(values['leakage_w']):>10}{milliwatts(values['total_w']):>10}")
    cells = {column: sum(parts[kind][column] for kind in KINDS[1:]) for column in totals}
    say(f"{'standard cells':<34}{milliwatts(cells['internal_w']):>10}{milliwatts(cells['switching_w']):>10}"
        f"{milliwatts(cells['leakage_w']):>10}{milliwatts(cells['total_w']):>10}")
    say(f"{'total':<34}{milliwatts(totals['internal_w']):>10}{milliwatts(totals['switching_w']):>10}"
        f"{milliwatts(totals['leakage_w']):>10}{milliwatts(totals['total_w']):>10}")
    say("")

    # Macros and clock ports
    say("Macros (mW)")
    say("-" * 78)
    say(f"{'instance':<34}{'total':>10}{'clock pin':>10}{'edges/cycle':>13}")
    macro_rows = sorted((row for row in rows if kind_of(row, library) == "macro"), key=lambda row: row["instance"])
    period = args.period_ns * 1e-9
    clock_pin_sum = 0.0
    for row in macro_rows:
        pin = next((entry for entry in clock_rows if entry["pin"] == row["instance"] + "/clk"), None)
        energy = library.clock_energy.get(row["cell"], 0.0) * 1e-12
        density = float(pin["density_per_s"]) if pin else 0.0
        clock_pin = density * energy
        clock_pin_sum += clock_pin
        say(f"{row['instance']:<34}{milliwatts(float(row['total_w'])):>10}{milliwatts(clock_pin):>10}"
            f"{density * period / 2.0:>13.3f}")
    say(f"{'all macros':<34}{milliwatts(parts['macro']['total_w']):>10}{milliwatts(clock_pin_sum):>10}")
    say("The clock pin part is the pin's toggle rate times the Liberty energy of one edge "
        f"({', '.join(f'{cell} {energy:.3f} pJ' for cell, energy in sorted(library.clock_energy.items()))}).")
    say("")

    ports = [entry for entry in clock_rows if "/" not in entry["pin"]]
    if ports and library.voltage:
        say("Clock port nets (not in the total: no driver cell before the tree)")
        say("-" * 78)
        say(f"{'port':<34}{'load fF':>10}{'MHz':>10}{'mW':>10}")
        for entry in ports:
            load = float(entry["load_f"])
            density = float(entry["density_per_s"])
            power = 0.5 * load * library.voltage ** 2 * density
            say(f"{entry['pin']:<34}{load * 1e15:>10.1f}{density / 2e6:>10.1f}{milliwatts(power):>10}")
        say("")

    # Units
    compare = None
    if args.compare:
        compare_rows = read_instances(args.compare)
        compare_units = assign_units(args.compare_netlist, library, clock_ports)
        compare, _ = split(compare_rows, compare_units, library)
    say("Power by unit (mW)")
    say("-" * 78)
    heading = f"{'unit':<18}{'cells':>7}{'macro':>9}{'clock':>9}{'seq':>9}{'comb':>9}{'total':>9}"
    if compare is not None:
        heading += f"{'sign-off':>10}{'ratio':>7}"
    say(heading)
    for unit in unit_order(by_unit if compare is None else {**compare, **by_unit}):
        values = by_unit.get(unit, defaultdict(float))
        line = (f"{unit:<18}{counts.get(unit, 0):>7}" +
                "".join(f"{values[kind] * 1e3:9.3f}" for kind in KINDS) + f"{values['total'] * 1e3:9.3f}")
        if compare is not None:
            other = compare.get(unit, defaultdict(float))["total"]
            ratio = f"{values['total'] / other:7.2f}" if other > 1e-6 else f"{'-':>7}"
            line += f"{other * 1e3:10.3f}{ratio}"
        say(line)
    total_line = f"{'total':<18}{sum(counts.values()):>7}" + "".join(
        f"{parts[kind]['total_w'] * 1e3:9.3f}" for kind in KINDS) + f"{totals['total_w'] * 1e3:9.3f}"
    if compare is not None:
        other = sum(values["total"] for values in compare.values())
        total_line += f"{other * 1e3:10.3f}{totals['total_w'] / other:7.2f}"
    say(total_line)
    say("Cells counts only those with power. Cells whose name has no unit take the unit of the "
        "nearest named cell that they feed.")
    if compare is not None:
        say(f"Sign-off column: {args.compare} (Liberty power only, without the fixed macro power).")
    say("")

    say("Power groups of the analysis")
    say("-" * 78)
    say((work / "groups.txt").read_text().rstrip())

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)


def read_instances_plain(path):
    if not Path(path).exists():
        return []
    return read_instances(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder of the power run's tables")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--layout", default="-", help="placed DEF, for the heading")
    parser.add_argument("--saif", default="-", help="activity file, for the heading")
    parser.add_argument("--bench-log", help="log of the workload run, for its verdict")
    parser.add_argument("--period-ns", type=float, default=1.111, help="core clock period")
    parser.add_argument("--compare", help="instance power of another layout (tab-separated)")
    parser.add_argument("--compare-netlist", help="netlist of that layout")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    if args.compare and not args.compare_netlist:
        parser.error("--compare needs --compare-netlist")
    report(args)


if __name__ == "__main__":
    main()
