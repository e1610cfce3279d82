#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py     Hand-off SDC against its source and sign-off
# ==============================================================================
"""Hand-off SDC against the mode's own SDC and sign-off's port timing."""

import argparse
import collections
import re
import sys

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_units", "set_operating_conditions", "set_wire_load_model", "set_clock_gating_check",
    "set_ideal_network", "set_logic_zero", "set_logic_one", "set_min_pulse_width",
    "set_max_time_borrow", "set_data_check", "set_port_fanout_number", "set_fanout_load",
    "set_resistance", "set_max_area",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


def split_words(text, position, closing):
    """Words of one command from position up to a newline, ';' or closing.
    Returns the words, each as (kind, text), and the position after the end."""
    words = []
    while position < len(text):
        char = text[position]
        if char == "\\" and text[position + 1:position + 2] == "\n":
            position += 2
        elif char in " \t":
            position += 1
        elif char == closing or closing is None and char in "\n;":
            return words, position + 1
        elif char == "\n":
            position += 1
        else:
            word, position = read_word(text, position)
            words.append(word)
    return words, position


def read_word(text, position):
    if text[position] == "{":
        depth = 0
        for end in range(position, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                return ("braced", text[position + 1:end]), end + 1
        raise ValueError("unbalanced braces")
    if text[position] == "[":
        words, end = split_words(text, position + 1, "]")
        return ("command", words), end
    if text[position] == '"':
        end = text.index('"', position + 1)
        return ("bare", text[position + 1:end]), end + 1
    match = re.compile(r'(?:[^\s;\[\]{}"\\]|\\.)+').match(text, position)
    if not match:
        raise ValueError(f"unexpected {text[position]!r}")
    return ("bare", match.group()), match.end()


def lint_command(words, allowed, faults, line):
    kind, name = words[0]
    if kind != "bare" or name not in allowed:
        faults.append(f"line {line}: {name if kind == 'bare' else kind} is no SDC command")
    for kind, value in words[1:]:
        if kind == "command":
            lint_command(value, OBJECT_COMMANDS, faults, line)
        elif kind == "bare" and "$" in value:
            faults.append(f"line {line}: Tcl variable in {value}")
        elif kind == "bare" and value.startswith(("/", "~")):
            faults.append(f"line {line}: absolute path {value}")


def lint(path):
    text = open(path).read()
    faults = []
    position = 0
    while position < len(text):
        line = text.count("\n", 0, position) + 1
        stripped = text[position:].lstrip(" \t")
        if stripped.startswith("#"):
            position = text.find("\n", position)
            position = len(text) if position < 0 else position + 1
            continue
        words, position = split_words(text, position, None)
        if words:
            lint_command(words, SDC_COMMANDS, faults, line)
    return faults


def command_lint(args):
    failed = 0
    for path in args.sdc:
        faults = lint(path)
        for fault in faults:
            print(f"FAIL  {path} {fault}")
        print(f"{'FAIL' if faults else 'pass'}  {path}: {len(faults)} lines that are not plain SDC")
        failed += bool(faults)
    return failed


# ------------------------------------------------------------------------------
# Same constraints as the source
# ------------------------------------------------------------------------------

REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def constraint_lines(path):
    """Commands of an SDC written by the timer, one a line, with the
    reference pins left out, which each session chooses at its own corners."""
    text = open(path).read().replace("\\\n", " ")
    lines = []
    references = 0
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        references += bool(REFERENCE.search(line))
        lines.append(REFERENCE.sub("-reference_pin REGISTER", line))
    return lines, references


def command_constraints(args):
    source, source_references = constraint_lines(args.source)
    handoff, handoff_references = constraint_lines(args.handoff)
    source_counts = collections.Counter(line.split()[0] for line in source)
    handoff_counts = collections.Counter(line.split()[0] for line in handoff)
    print(f"{'Command':26} {'source':>8} {'hand-off':>8}")
    failed = 0
    for command in sorted(set(source_counts) | set(handoff_counts)):
        same = source_counts[command] == handoff_counts[command]
        failed += not same
        print(f"{command:26} {source_counts[command]:8d} {handoff_counts[command]:8d}"
              f"{'' if same else '  FAIL'}")
    same = source_references == handoff_references
    failed += not same
    print(f"{'with a reference pin':26} {source_references:8d} {handoff_references:8d}"
          f"{'' if same else '  FAIL'}")
    missing = collections.Counter(source) - collections.Counter(handoff)
    extra = collections.Counter(handoff) - collections.Counter(source)
    for label, lines in (("only in the source", missing), ("only in the hand-off", extra)):
        for line in sorted(lines)[:args.show]:
            print(f"FAIL  {label}: {line}")
        if lines:
            failed += 1
            print(f"FAIL  {sum(lines.values())} commands {label}")
    print(f"constraints {args.mode}: {'FAIL' if failed else 'pass'}, "
          f"{len(handoff)} commands, {handoff_references} with a reference pin")
    return failed


# ------------------------------------------------------------------------------
# Port timing against sign-off
# ------------------------------------------------------------------------------

def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_port(name):
    return "/" not in name


def read_handoff_timing(path):
    ends = {"max": {}, "min": {}}
    worst = {}
    finished = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("max", "min"):
            side, slack, end, start = fields[0], float(fields[1]), fields[2], fields[3]
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
        elif fields[0].startswith("worst_"):
            worst[fields[0][6:]] = float(fields[1])
        elif fields[0] == "end":
            finished = True
    if not finished:
        raise SystemExit(f"FAIL  {path} is cut short: the session did not finish")
    return ends, worst


def read_signoff_timing(path):
    ends = {"max": {}, "min": {}}
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2]) * 1000
    if not worst:
        raise SystemExit(f"FAIL  {path} holds no sign-off slack")
    return ends, worst


def port_classes(ends):
    """Endpoints by (kind, port group), from the startpoint and endpoint of
    the worst path to each."""
    classes = collections.defaultdict(set)
    for end, (_, start) in ends.items():
        if is_port(start) and is_port(end):
            classes[("port to port", f"{group_of(start)} to {group_of(end)}")].add(end)
        elif is_port(start):
            classes[("input to register", group_of(start))].add(end)
        elif is_port(end):
            classes[("register to output", group_of(end))].add(end)
    return classes


def check_log(path):
    """Warnings and errors while the netlist, parasitics and SDC are read."""
    faults = []
    reading = False
    finished = False
    for line in open(path):
        if line.startswith("check: reading"):
            reading = True
        elif line.startswith("check: constraints read"):
            reading = False
        elif line.startswith("check: timing written"):
            finished = True
        elif reading and re.match(r"(Warning|Error)", line):
            faults.append(line.strip())
    if not finished:
        faults.append("the session did not finish")
    return faults


def command_timing(args):
    failed = 0
    for fault in check_log(args.log):
        print(f"FAIL  {args.log}: {fault}")
        failed += 1

    handoff, handoff_worst = read_handoff_timing(args.handoff)
    signoff, signoff_worst = read_signoff_timing(args.signoff)
    label = f"{args.mode} {args.corner}"

    print(f"{'Mode':6} {'Corner':6} {'Check':6} {'Paths':19} {'Ports':28} "
          f"{'Sign-off':>9} {'Hand-off':>9} {'Delta':>7}")
    for side, check in (("max", "setup"), ("min", "hold")):
        classes = port_classes(signoff[side])
        for key, members in port_classes(handoff[side]).items():
            classes[key] |= members
        for (kind, group), members in sorted(classes.items()):
            theirs = [signoff[side][end][0] for end in members if end in signoff[side]]
            ours = [handoff[side][end][0] for end in members if end in handoff[side]]
            if not theirs or not ours:
                failed += 1
                print(f"FAIL  {label} {check} {kind} {group}: timed on one side only")
                continue
            delta = min(ours) - min(theirs)
            bad = abs(delta) > args.tolerance
            failed += bad
            print(f"{args.mode:6} {args.corner:6} {check:6} {kind:19} {group:28} "
                  f"{min(theirs):9.1f} {min(ours):9.1f} {delta:7.1f}{'  FAIL' if bad else ''}")
        print(f"{args.mode:6} {args.corner:6} {check:6} {'worst of all':19} {'':28} "
              f"{signoff_worst[side]:9.1f} {handoff_worst[side]:9.1f} "
              f"{handoff_worst[side] - signoff_worst[side]:7.1f}")
    if failed:
        print(f"port timing {label}: FAIL, {failed} misses")
    else:
        print(f"port timing {label}: pass, every port group within {args.tolerance:g} ps of sign-off")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    lint_parser = commands.add_parser("lint", help="only plain SDC commands")
    lint_parser.add_argument("sdc", nargs="+")

    constraints_parser = commands.add_parser("constraints", help="same commands as the source")
    constraints_parser.add_argument("--mode", required=True)
    constraints_parser.add_argument("--source", required=True, help="the source SDC as the timer wrote it back")
    constraints_parser.add_argument("--handoff", required=True, help="the hand-off SDC as the timer wrote it back")
    constraints_parser.add_argument("--show", type=int, default=5)

    timing_parser = commands.add_parser("timing", help="port timing against sign-off")
    timing_parser.add_argument("--mode", required=True)
    timing_parser.add_argument("--corner", required=True)
    timing_parser.add_argument("--handoff", required=True, help="endpoint table of the hand-off session")
    timing_parser.add_argument("--log", required=True, help="log of the hand-off session")
    timing_parser.add_argument("--signoff", required=True, help="sign-off's table of the same mode and corner")
    timing_parser.add_argument("--tolerance", type=float, default=5.0, help="ps")

    args = parser.parse_args()
    handler = {"lint": command_lint, "constraints": command_constraints, "timing": command_timing}
    sys.exit(1 if handler[args.command](args) else 0)


if __name__ == "__main__":
    main()
