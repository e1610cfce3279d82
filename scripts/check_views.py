#!/usr/bin/env python3
# ==============================================================================
# check_views.py           Liberty view against sign-off's port timing
# ==============================================================================
"""Port timing of a Liberty view, read as a chip-level check reads it, against sign-off."""

import argparse
import bisect
import collections
import gzip
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyError(Exception):
    pass


def split_args(text):
    return [word.strip().strip('"') for word in text.split(",")] if text.strip() else []


def statements(text):
    """Statements of a Liberty file, one a line, with comments and line
    continuations removed; yields (line number, statement)."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.DOTALL)
    pending, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        statement = (pending + stripped).strip()
        pending = ""
        if statement:
            yield start, statement


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    root = Group("file", [], 0)
    stack = [root]
    for number, statement in statements(text):
        group = GROUP.match(statement)
        if group:
            child = Group(group.group(1), split_args(group.group(2)), number)
            stack[-1].groups.append(child)
            stack.append(child)
        elif statement == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: unmatched closing brace")
            stack.pop()
        elif COMPLEX.match(statement):
            name, args = COMPLEX.match(statement).groups()
            stack[-1].complex[name].append(split_args(args))
        elif SIMPLE.match(statement):
            name, value = SIMPLE.match(statement).groups()
            stack[-1].attributes[name] = value.strip('"')
        else:
            raise LibertyError(f"{path}:{number}: unparsed line: {statement[:80]}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group opened on line {stack[-1].line} is not closed")
    return root


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A lookup table with its axes named by the template's variables,
    interpolated and extrapolated linearly as the timer does."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {}) if group.name() != "scalar" else {}
        self.variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
        axes = []
        for key in ("index_1", "index_2")[:len(self.variables)]:
            source = group.complex.get(key) or template.get(key)
            if not source:
                raise LibertyError(f"table on line {group.line} has no {key}")
            axes.append(numbers(",".join(source[0])))
        self.axes = axes
        rows = [numbers(",".join(row)) for row in group.complex.get("values", [])]
        if not rows:
            raise LibertyError(f"table on line {group.line} has no values")
        self.values = [value for row in rows for value in row]
        expected = 1
        for axis in axes:
            expected *= len(axis)
        if len(self.values) != expected:
            raise LibertyError(f"table on line {group.line} holds {len(self.values)} values for {expected}")

    def lookup(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"no value given for {missing[0]}")
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        width = len(self.axes[1])
        rows = [self.values[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[position], axis[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates_of(library):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            entry = dict(group.attributes)
            entry.update({key: value for key, value in group.complex.items()})
            templates[group.name()] = entry
    return templates


# ------------------------------------------------------------------------------
# Cells and pins
# ------------------------------------------------------------------------------

class Arc:
    def __init__(self, group, templates):
        self.related = group.attributes.get("related_pin", "")
        self.kind = group.attributes.get("timing_type", "combinational")
        self.sense = group.attributes.get("timing_sense", "")
        self.early = "sdf_cond" in group.attributes
        self.tables = {table.kind: Table(table, templates) for table in group.groups}


class Pin:
    def __init__(self, group, templates):
        self.name = group.name()
        self.direction = group.attributes.get("direction", "")
        self.clock = group.attributes.get("clock", "false") == "true"
        self.capacitance = {}
        for edge in ("rise", "fall"):
            plain = float(group.attributes.get(f"{edge}_capacitance", group.attributes.get("capacitance", 0)))
            span = group.complex.get(f"{edge}_capacitance_range")
            low, high = (float(span[0][0]), float(span[0][1])) if span else (plain, plain)
            self.capacitance[edge] = {"min": low, "max": high}
        self.arcs = [Arc(timing, templates) for timing in group.find("timing")]


def cell_pins(library, cell_name):
    templates = templates_of(library)
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"library {library.name()} holds {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
            pins[pin.name()] = Pin(pin, templates)
    return pins


def only_library(root, path):
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


# ------------------------------------------------------------------------------
# Sign-off's constraints and slack
# ------------------------------------------------------------------------------

def object_name(word):
    return word.split(":", 1)[1] if ":" in word else word


class Signoff:
    """Constraints and endpoint slack of one sign-off timing table. The table
    holds times in ns and loads in fF; everything here is in ps and fF."""

    def __init__(self, path):
        self.periods, self.clock_ports = {}, {}
        self.uncertainty = collections.defaultdict(dict)
        self.budgets = collections.defaultdict(dict)
        self.loads, self.drivers, self.constants = {}, {}, set()
        self.derate = {"early": 1.0, "late": 1.0}
        self.references = {}
        self.ends = {"max": {}, "min": {}}
        finished = False
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sdc":
                self.constraint(fields[1:])
            elif fields[0] == "slack":
                side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
                if end not in self.ends[side] or slack < self.ends[side][end][0]:
                    self.ends[side][end] = (slack, start)
            elif fields[0] == "reference":
                self.references[fields[1]] = (fields[2], float(fields[3]) * 1000)
            elif fields[0] == "worst":
                finished = True
        if not finished or not self.periods:
            raise SystemExit(f"FAIL  {path} holds no finished sign-off timing")

    def constraint(self, words):
        command, options, objects = words[0], {}, []
        position = 1
        while position < len(words):
            word = words[position]
            if word.startswith("-") and not re.match(r"^-?[\d.]+$", word):
                takes = position + 1 < len(words) and not words[position + 1].startswith("-") \
                    and word not in ("-max", "-min", "-add_delay", "-early", "-late", "-setup", "-hold",
                                     "-cell_delay", "-net_delay", "-ignore_clock_latency", "-pin_load")
                options[word] = words[position + 1] if takes else True
                position += 2 if takes else 1
            else:
                objects.append(word)
                position += 1
        if command == "create_clock":
            self.periods[options["-name"]] = float(options["-period"]) * 1000
            self.clock_ports[object_name(objects[-1])] = options["-name"]
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in options else "hold"
            self.uncertainty[object_name(objects[-1])][side] = float(objects[0]) * 1000
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in options else "min"
            self.budgets[object_name(objects[-1])][side] = (
                float(objects[0]) * 1000, object_name(options["-clock"]),
                object_name(options.get("-reference_pin", "")))
        elif command == "set_load":
            self.loads[object_name(objects[-1])] = float(objects[0])
        elif command == "set_driving_cell":
            self.drivers[object_name(objects[-1])] = (
                options["-lib_cell"], options.get("-pin", ""),
                {"rise": float(options.get("-input_transition_rise", 0)) * 1000,
                 "fall": float(options.get("-input_transition_fall", 0)) * 1000})
        elif command == "set_case_analysis":
            self.constants.add(object_name(objects[-1]))
        elif command == "set_timing_derate" and len(objects) == 1:
            for side in ("early", "late"):
                if f"-{side}" in options:
                    self.derate[side] = float(objects[0])


# ------------------------------------------------------------------------------
# Port drivers
# ------------------------------------------------------------------------------

class Drivers:
    """Delay and slew that a driving cell of the SDC adds at a port, as the
    timer adds them: the cell's delay into the pin's load less its delay into
    no load, derated, and its output slew."""

    def __init__(self, paths, derate):
        self.paths = paths
        self.derate = derate
        self.arcs = {}

    def arc(self, cell_name, pin_name):
        if (cell_name, pin_name) not in self.arcs:
            for path in self.paths:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    if f"({cell_name})" not in handle.read().replace(" ", ""):
                        continue
                pins = cell_pins(only_library(read_liberty(path), path), cell_name)
                arcs = [arc for arc in pins[pin_name].arcs if arc.kind == "combinational" and not arc.early]
                if len(arcs) != 1:
                    raise LibertyError(f"{cell_name}/{pin_name} has {len(arcs)} delay arcs in {path}")
                self.arcs[(cell_name, pin_name)] = arcs[0]
                break
            else:
                raise LibertyError(f"driving cell {cell_name} is in none of the libraries given")
        return self.arcs[(cell_name, pin_name)]

    def drive(self, driver, load, edge, side):
        """(delay, slew) of a port edge, driven by driver into load fF."""
        cell_name, pin_name, transitions = driver
        arc = self.arc(cell_name, pin_name)
        source = edge if arc.sense != "negative_unate" else {"rise": "fall", "fall": "rise"}[edge]
        point = {"input_net_transition": transitions[source]}
        delay = arc.tables[f"cell_{edge}"]
        loaded = delay.lookup(total_output_net_capacitance=load, **point)
        unloaded = delay.lookup(total_output_net_capacitance=0.0, **point)
        slew = arc.tables[f"{edge}_transition"].lookup(total_output_net_capacitance=load, **point)
        return (loaded - unloaded) * self.derate[{"max": "late", "min": "early"}[side]], slew


# ------------------------------------------------------------------------------
# Chip-level slack from the view
# ------------------------------------------------------------------------------

EDGES = ("rise", "fall")
PORT_TYPES = {"setup_rising", "hold_rising", "rising_edge", "combinational"}


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


class View:
    """Slack that a chip-level check reads from the view, with sign-off's
    budgets, loads and drivers at the pins. The neighbour's register is
    clocked as sign-off clocks its reference register: at the late arrival
    for setup and at the early one for hold, at both ends of a path."""

    def __init__(self, pins, signoff, drivers, clocks):
        self.pins = pins
        self.signoff = signoff
        self.drivers = drivers
        self.clocks = clocks
        self.faults = []

    def clock_pin(self, clock, side):
        port = next(port for port, name in self.signoff.clock_ports.items() if name == clock)
        driver = self.signoff.drivers.get(port)
        if driver is None:
            return 0.0, 0.0
        load = self.pins[port].capacitance["rise"][side]
        return self.drivers.drive(driver, load, "rise", side)

    def latency(self, clock, reference, pin):
        """Clock arrival at the reference register less that at the block's
        clock pin, each early or late."""
        early, late = self.clocks[clock]
        at_reference = {"late": late, "early": early}[reference]
        at_pin = self.clock_pin(clock, {"late": "max", "early": "min"}[pin])[0]
        return at_reference - at_pin

    def port_drive(self, port, edge, side):
        driver = self.signoff.drivers.get(port)
        if driver is None:
            return 0.0, 0.0
        return self.drivers.drive(driver, self.pins[port].capacitance[edge][side], edge, side)

    def budget(self, port, side):
        if side not in self.signoff.budgets.get(port, {}):
            self.faults.append(f"{port} has no {side} budget at sign-off")
            return None
        return self.signoff.budgets[port][side]

    def inputs(self, side):
        """{port: slack} of every input's check against its clock."""
        found = {}
        check = {"max": "setup_rising", "min": "hold_rising"}[side]
        for port, pin in self.pins.items():
            if pin.direction != "input" or pin.clock:
                continue
            for arc in pin.arcs:
                if arc.kind not in PORT_TYPES:
                    self.faults.append(f"{port}: timing type {arc.kind} is not read")
                if arc.kind != check:
                    continue
                budget = self.budget(port, side)
                clock = self.signoff.clock_ports.get(arc.related)
                if budget is None or clock is None or budget[1] != clock:
                    self.faults.append(f"{port}: {arc.kind} against {arc.related} has no budget on that clock")
                    continue
                slack = self.input_slack(port, arc, clock, budget[0], side)
                found[port] = min(slack, found.get(port, slack))
        return found

    def input_slack(self, port, arc, clock, budget, side):
        slacks = []
        for edge in EDGES:
            delay, slew = self.port_drive(port, edge, side)
            if side == "max":
                clock_slew = self.clock_pin(clock, "min")[1]
                constraint = arc.tables[f"{edge}_constraint"].lookup(
                    related_pin_transition=clock_slew, constrained_pin_transition=slew)
                slacks.append(self.signoff.periods[clock] - self.signoff.uncertainty[clock]["setup"] - constraint
                              - budget - delay - self.latency(clock, "late", "early"))
            else:
                clock_slew = self.clock_pin(clock, "max")[1]
                constraint = arc.tables[f"{edge}_constraint"].lookup(
                    related_pin_transition=clock_slew, constrained_pin_transition=slew)
                slacks.append(self.latency(clock, "early", "late") + budget + delay - constraint
                              - self.signoff.uncertainty[clock]["hold"])
        return min(slacks)

    def outputs(self, side):
        """{port: (clock-to-output slack or None, {input: slack})} of every output."""
        found = {}
        for port, pin in self.pins.items():
            if pin.direction != "output":
                continue
            registered, through = None, {}
            for arc in pin.arcs:
                if arc.kind not in PORT_TYPES:
                    self.faults.append(f"{port}: timing type {arc.kind} is not read")
                    continue
                if arc.early != (side == "min") or arc.kind not in ("rising_edge", "combinational"):
                    continue
                budget = self.budget(port, side)
                if budget is None:
                    continue
                if arc.kind == "rising_edge":
                    slack = self.clock_to_output(port, arc, budget, side)
                    if slack is not None:
                        registered = slack if registered is None else min(registered, slack)
                else:
                    slack = self.port_to_port(port, arc, budget, side)
                    if slack is not None:
                        through[arc.related] = min(slack, through.get(arc.related, slack))
            if registered is not None or through:
                found[port] = (registered, through)
        return found

    def load(self, port, edge, side):
        """Net load of an output, which the view's tables count from the
        pin's own capacitance, the net inside the block."""
        return self.pins[port].capacitance[edge][side] + self.signoff.loads.get(port, 0.0)

    def derated(self, delay, side):
        """The view's delay arcs carry no derate, so a chip check derates
        them as it derates every cell. Its checks carry the block's own."""
        return delay * self.signoff.derate[{"max": "late", "min": "early"}[side]]

    def clock_to_output(self, port, arc, budget, side):
        clock = self.signoff.clock_ports.get(arc.related)
        if clock is None or budget[1] != clock:
            self.faults.append(f"{port}: clock-to-output arc from {arc.related} has no budget on that clock")
            return None
        pick = max if side == "max" else min
        clock_slew = self.clock_pin(clock, side)[1]
        delay = pick(self.derated(arc.tables[f"cell_{edge}"].lookup(
            input_net_transition=clock_slew, total_output_net_capacitance=self.load(port, edge, side)), side)
            for edge in EDGES)
        if side == "max":
            return (self.signoff.periods[clock] - self.signoff.uncertainty[clock]["setup"]
                    + self.latency(clock, "late", "late") - budget[0] - delay)
        return delay - self.latency(clock, "early", "early") + budget[0] - self.signoff.uncertainty[clock]["hold"]

    def port_to_port(self, port, arc, budget, side):
        source = self.budget(arc.related, side)
        if source is None:
            return None
        if source[1:] != budget[1:]:
            self.faults.append(f"{arc.related} to {port}: budgets count from different clocks or references")
            return None
        clock = budget[1]
        arrivals = []
        for edge in EDGES:
            sources = {"positive_unate": [edge], "negative_unate": [{"rise": "fall", "fall": "rise"}[edge]]}
            for source_edge in sources.get(arc.sense, list(EDGES)):
                delay, slew = self.port_drive(arc.related, source_edge, side)
                arrivals.append(delay + self.derated(arc.tables[f"cell_{edge}"].lookup(
                    input_net_transition=slew, total_output_net_capacitance=self.load(port, edge, side)), side))
        if side == "max":
            return (self.signoff.periods[clock] - self.signoff.uncertainty[clock]["setup"]
                    - source[0] - budget[0] - max(arrivals))
        return source[0] + min(arrivals) + budget[0] - self.signoff.uncertainty[clock]["hold"]


# ------------------------------------------------------------------------------
# Comparison by port group
# ------------------------------------------------------------------------------

def is_port(name):
    return "/" not in name


def classes_of_view(inputs, outputs):
    """Slack by (paths, port group). A port-to-port arc forms its class
    where it is the worst path to its output, as in sign-off's table."""
    classes = collections.defaultdict(list)
    for port, slack in inputs.items():
        classes[("input to register", group_of(port))].append(slack)
    for port, (registered, through) in outputs.items():
        if registered is not None:
            classes[("register to output", group_of(port))].append(registered)
        if through:
            start = min(through, key=through.get)
            if registered is None or through[start] < registered:
                classes[("port to port", f"{group_of(start)} to {group_of(port)}")].append(through[start])
    return classes


def classes_of_signoff(ends, session, side, inputs, outputs):
    """Slack by (paths, port group) and how many of them were timed again.
    An output's worst path and its start are sign-off's own. Inputs, and
    outputs whose worst path starts at an input, take their register paths
    from the session, because the table holds one path for each end."""
    classes = collections.defaultdict(list)
    again = collections.Counter()
    for port in outputs:
        if port not in ends:
            continue
        slack, start = ends[port]
        if is_port(start) and start in inputs:
            classes[("port to port", f"{group_of(start)} to {group_of(port)}")].append(slack)
            if port in session["register"][side]:
                classes[("register to output", group_of(port))].append(session["register"][side][port])
                again[("register to output", group_of(port))] += 1
        else:
            classes[("register to output", group_of(port))].append(slack)
    for port in inputs:
        if port in session["register"][side]:
            classes[("input to register", group_of(port))].append(session["register"][side][port])
            again[("input to register", group_of(port))] += 1
    return classes, again


def read_session(path):
    session = {kind: {"max": {}, "min": {}} for kind in ("endpoint", "worst", "register")}
    session["reference"] = {}
    finished = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference":
            session["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] in ("endpoint", "worst", "register"):
            session[fields[0]][fields[2]][fields[1]] = float(fields[3])
        elif fields[0] == "end":
            finished = True
    if not finished:
        raise SystemExit(f"FAIL  {path} is cut short: the timing session did not finish")
    return session


def compare_session(signoff, session, inputs, outputs, corner, tolerance):
    """The session against sign-off's table, on every end that the table
    reaches from an input and on every output."""
    failed = 0
    for side, check in (("max", "setup"), ("min", "hold")):
        count, largest, missing = 0, 0.0, []
        for end, (slack, start) in signoff.ends[side].items():
            if end in outputs:
                timed = session["worst"][side].get(end)
            elif is_port(start) and start in inputs and not is_port(end):
                timed = session["endpoint"][side].get(end)
            else:
                continue
            if timed is None:
                missing.append(end)
                continue
            count += 1
            largest = max(largest, abs(timed - slack), key=abs)
        bad = abs(largest) > tolerance or missing
        failed += bool(bad)
        print(f"{corner:6} {check:6} {count:5d} ends timed again, largest difference {largest:5.1f} ps"
              f"{'  FAIL' if bad else ''}")
        for end in missing[:5]:
            print(f"FAIL  {corner} {check} {end}: not timed again")
    return failed


def register_slacks(ends, session, side, inputs, outputs):
    """{port: slack} of each port's paths to or from registers at sign-off.
    An output whose worst path starts at a register takes it from the table,
    and every other port from the session."""
    found = {}
    for port in outputs:
        if port in ends and not (is_port(ends[port][1]) and ends[port][1] in inputs):
            found[port] = ends[port][0]
        elif port in session["register"][side]:
            found[port] = session["register"][side][port]
    for port in inputs:
        if port in session["register"][side]:
            found[port] = session["register"][side][port]
    return found


def compare_ports(view, signoff, session, inputs, outputs, groups, corner, tolerance):
    """Each port of the named groups against sign-off, where the group
    table compares only the worst port of a group. A port that sign-off
    holds at a constant must have no arc in the view."""
    failed = 0
    print(f"{'Corner':6} {'Check':6} {'Ports':12} {'Count':>5}  {'Worst port':16} {'View':>9} {'Sign-off':>9} {'Delta':>7}")
    for side, check in (("max", "setup"), ("min", "hold")):
        ours = dict(view.inputs(side))
        ours.update({port: registered for port, (registered, _) in view.outputs(side).items()
                     if registered is not None})
        theirs = register_slacks(signoff.ends[side], session, side, inputs, outputs)
        for group in groups:
            members = sorted(port for port in view.pins if group_of(port) == group)
            if not members:
                print(f"FAIL  {corner} {check} {group}: no such port in the view")
                failed += 1
                continue
            held = [port for port in members if port in signoff.constants]
            for port in held:
                if view.pins[port].arcs:
                    print(f"FAIL  {corner} {check} {port}: held at a constant by sign-off, but has arcs in the view")
                    failed += 1
            if len(held) == len(members):
                print(f"{corner:6} {check:6} {group:12} {len(members):5d}  held at a constant, no arc in the view")
                continue
            worst = None
            for port in members:
                if port in held:
                    continue
                if port not in ours or port not in theirs:
                    print(f"FAIL  {corner} {check} {port}: timed {'at sign-off' if port in theirs else 'in the view'} only")
                    failed += 1
                    continue
                delta = ours[port] - theirs[port]
                bad = abs(delta) > tolerance
                failed += bad
                if bad:
                    print(f"FAIL  {corner} {check} {port}: view {ours[port]:.1f} ps, sign-off {theirs[port]:.1f} ps")
                if worst is None or abs(delta) > abs(worst[1]):
                    worst = (port, delta)
            if worst is not None:
                port, delta = worst
                print(f"{corner:6} {check:6} {group:12} {len(members) - len(held):5d}  {port:16} {ours[port]:9.1f} "
                      f"{theirs[port]:9.1f} {delta:7.1f}{'  FAIL' if abs(delta) > tolerance else ''}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, help="the Liberty view of this corner")
    parser.add_argument("--cell", default="fme")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table of the mode and corner")
    parser.add_argument("--session", required=True, help="table of the timing session of this corner")
    parser.add_argument("--driver-libs", nargs="+", required=True, help="the kit's Liberty of the corner")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--library", help="library name that the view must carry")
    parser.add_argument("--each-port", nargs="+", default=[], metavar="GROUP",
                        help="port groups compared port by port")
    args = parser.parse_args()
    corner = args.corner

    try:
        library = only_library(read_liberty(args.liberty), args.liberty)
        pins = cell_pins(library, args.cell)
        signoff = Signoff(args.signoff)
        session = read_session(args.session)
        inputs = {port for port, pin in pins.items() if pin.direction == "input" and not pin.clock}
        outputs = {port for port, pin in pins.items() if pin.direction == "output"}
        failed = 0

        if args.library and library.name() != args.library:
            print(f"FAIL  {corner}: library {library.name()} in the view, {args.library} expected")
            failed += 1

        # Reference registers
        clocks = {}
        print(f"{'Corner':6} {'Clock':9} {'Reference register':44} {'Sign-off':>9} {'Session':>9} "
              f"{'Delta':>7} {'Spread':>7}")
        for clock, (pin, mean) in sorted(signoff.references.items()):
            if session["reference"].get(clock, ("",))[0] != pin:
                print(f"FAIL  {corner} {clock}: the session did not time {pin}")
                failed += 1
                continue
            _, early, late = session["reference"][clock]
            delta = (early + late) / 2 - mean
            bad = abs(delta) > args.tolerance
            failed += bad
            print(f"{corner:6} {clock:9} {pin:44} {mean:9.1f} {(early + late) / 2:9.1f} {delta:7.1f} "
                  f"{late - early:7.1f}{'  FAIL' if bad else ''}")
            clocks[clock] = (mean - (late - early) / 2, mean + (late - early) / 2)
        missing = set(signoff.periods) - set(clocks)
        if missing:
            raise SystemExit(f"FAIL  {corner}: no reference register for {' '.join(sorted(missing))}")
        print()
        failed += compare_session(signoff, session, inputs, outputs, corner, args.tolerance)

        for port in sorted((inputs | outputs) - set(signoff.budgets) - signoff.constants):
            print(f"FAIL  {corner} {port}: port of the view without a budget at sign-off")
            failed += 1

        # Port groups
        view = View(pins, signoff, Drivers(args.driver_libs, signoff.derate), clocks)
        print()
        print(f"{'Corner':6} {'Check':6} {'Paths':19} {'Ports':28} {'View':>9} {'Sign-off':>9} {'Delta':>7}  Timed again")
        for side, check in (("max", "setup"), ("min", "hold")):
            ours = classes_of_view(view.inputs(side), view.outputs(side))
            theirs, again = classes_of_signoff(signoff.ends[side], session, side, inputs, outputs)
            for key in sorted(set(ours) | set(theirs)):
                kind, group = key
                if key not in ours or key not in theirs:
                    failed += 1
                    print(f"FAIL  {corner} {check} {kind} {group}: "
                          f"timed {'at sign-off' if key in theirs else 'in the view'} only")
                    continue
                delta = min(ours[key]) - min(theirs[key])
                bad = abs(delta) > args.tolerance
                failed += bad
                print(f"{corner:6} {check:6} {kind:19} {group:28} {min(ours[key]):9.1f} "
                      f"{min(theirs[key]):9.1f} {delta:7.1f}  {again[key]:4d} of {len(theirs[key]):<4d}"
                      f"{'  FAIL' if bad else ''}")

        # Ports one by one
        if args.each_port:
            print()
            failed += compare_ports(view, signoff, session, inputs, outputs, args.each_port, corner, args.tolerance)

        for fault in sorted(set(view.faults)):
            print(f"FAIL  {corner} {fault}")
            failed += 1
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {corner}: {type(error).__name__}: {error}")
        sys.exit(1)

    if failed:
        print(f"views {corner}: FAIL, {failed} misses")
    else:
        each = f", and each port of {', '.join(args.each_port)}" if args.each_port else ""
        print(f"views {corner}: pass, every port group within {args.tolerance:g} ps of sign-off{each}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
