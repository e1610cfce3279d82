#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py           Job folder of the eqcheck proof of a netlist
# ==============================================================================
"""Lay out an eqcheck job that proves a layout netlist equal to the RTL.

eqcheck refuses inputs behind a symbolic link or in its working folder, so
the reference, the netlist and the hints are copied one folder below the
job. The scan outputs exist only in the layout: they are left out of the
reference when it is written, and taken off a copy of the netlist here.
scan_en is held at 0, so every scan flop loads its functional input.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

def strip_ports(text, ports):
    """Turn the named output ports of the first module into plain wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"eqcheck_job: none of {ports} is a port of the netlist")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda found: f"wire{found.group(1) or ''} {port};", text, count=1)
        if not count:
            sys.exit(f"eqcheck_job: no declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--job", required=True, type=Path, help="job folder, not behind a link")
    parser.add_argument("--reference", required=True, type=Path, help="reference of gatesyn ref")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path, help="stages of the synthesis run, as hints")
    parser.add_argument("--top", default="fme")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE held for --reset-cycles ticks first")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rename", nargs="*", default=[],
                        help="OLD=NEW instance names in the checker's copy of the netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="dont_care lets an x of the reference take any value, a weaker claim")
    args = parser.parse_args()

    job = args.job.resolve()
    inputs = job / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(Path(str(args.reference) + ".boxes"), inputs / "ref.v.boxes")
    netlist = args.netlist.read_text()
    if args.remove_ports:
        netlist = strip_ports(netlist, args.remove_ports)

    # A register built from a spare cell keeps the spare's name in the layout.
    # The checker's copy gives it the name that synthesis gives the RTL's
    # register, so that the hints of the synthesis pair the two.
    for item in args.rename:
        old, new = item.split("=", 1)
        pattern = re.compile(r"(\s)" + re.escape(old) + r"(\s*\()")
        netlist, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2).lstrip(), netlist)
        if count != 1:
            raise SystemExit(f"eqcheck job: instance {old} found {count} times in {args.netlist}")
    (inputs / "net.v").write_text(netlist)
    hints = []
    if args.stages and args.stages.is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        hints.append("in/stages")

    constants = ", ".join(item.replace("=", ": ") for item in args.constants)
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.libs)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clocks)}]",
        # Several clocks: the guard against pulses is off, so glitches and
        # crossings are left to the crossing check of sign-off.
        "control_rule: off",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # A routed netlist whose repairs restructured the logic around the
    # registers is proved from a common reset state, held as the
    # specification asks (section 2.2)
    if args.reset:
        resets = ", ".join(item.replace("=", ": ") for item in args.reset)
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if hints:
        lines.append(f"hints: [{', '.join(hints)}]")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (job / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck job in {job}: golden_x {args.golden_x}, hints {hints or 'none'}")


if __name__ == "__main__":
    main()
