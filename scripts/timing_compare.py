#!/usr/bin/env python3
# ==============================================================================
# timing_compare.py        Flow endpoint slack against sign-off's
# ==============================================================================
"""Flow endpoint slack against sign-off's on its worst endpoints."""

import argparse
import os
import sys

# Mode, corner and check of each set, with the side of sign-off's rows
SETS = [
    ("func", "SS", "setup", "max"),
    ("func", "FF", "hold", "min"),
    ("shift", "SS", "setup", "max"),
    ("shift", "FF", "hold", "min"),
]

FLOW_COLUMNS = ["scene", "role", "endpoint", "slack", "startpoint", "reference", "spread", "credit"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number") from None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def read_signoff(path, side):
    """Worst slack in ps of every endpoint on one side, by kind."""
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off table {path}")
    ends = {"register": {}, "port": {}}
    finished = False
    with open(path) as table:
        for count, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if fields[0] == "end":
                finished = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                    or not fields[5] or not fields[6]:
                raise InputError(f"{where}: slack row does not parse: {line.strip()}")
            slack = 1000.0 * number(fields[4], where)
            if fields[1] != side:
                continue
            kind = "port" if fields[3] == "1" else "register"
            endpoint, startpoint = fields[5], fields[6]
            if endpoint not in ends[kind] or slack < ends[kind][endpoint][0]:
                ends[kind][endpoint] = (slack, startpoint)
    if not finished:
        raise InputError(f"{path} is cut short: no end line")
    if not ends["register"]:
        raise InputError(f"{path} holds no {side} slack of a register endpoint")
    return ends


def read_flow(path):
    """Worst row of every endpoint, by scene and kind."""
    if not os.path.isfile(path):
        raise InputError(f"missing flow table {path}")
    ends = {}
    finished = False
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != FLOW_COLUMNS:
            raise InputError(f"{path}:1: header is not {' '.join(FLOW_COLUMNS)}")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if fields == ["end"]:
                finished = True
                continue
            if len(fields) != len(FLOW_COLUMNS) or not fields[2] or not fields[4]:
                raise InputError(f"{where}: row does not parse: {line.strip()}")
            row = dict(zip(FLOW_COLUMNS, fields))
            row["slack"] = number(row["slack"], where)
            row["credit"] = number(row["credit"], where)
            row["spread"] = None if row["spread"] == "-" else number(row["spread"], where)
            kind = "port" if row["role"].startswith("output ") else "register"
            scene = ends.setdefault(row["scene"], {"register": {}, "port": {}})
            known = scene[kind].get(row["endpoint"])
            if known is None or row["slack"] < known["slack"]:
                scene[kind][row["endpoint"]] = row
    if not finished:
        raise InputError(f"{path} is cut short: no end line")
    return ends


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(title, kind, signoff, flow, count):
    """Rows of the worst endpoints by sign-off slack, and those missing."""
    worst = sorted(signoff[kind].items(), key=lambda item: (item[1][0], item[0]))[:count]
    rows, missing = [], []
    for endpoint, (signoff_slack, signoff_start) in worst:
        row = flow[kind].get(endpoint)
        if row is None:
            missing.append(endpoint)
            continue
        reading = row["slack"]
        if kind == "port":
            reading += (row["spread"] or 0.0) - row["credit"]
        rows.append({
            "endpoint": endpoint, "signoff": signoff_slack, "flow": row["slack"],
            "spread": row["spread"], "credit": row["credit"], "reading": reading,
            "difference": reading - signoff_slack, "start": signoff_start,
            "flow_start": row["startpoint"], "reference": row["reference"],
        })
    return {"title": title, "kind": kind, "rows": rows, "missing": missing, "total": len(signoff[kind])}


def print_set(result):
    kind = result["kind"]
    print()
    print(f"{result['title']}, {kind} endpoints: worst {len(result['rows']) + len(result['missing'])} "
          f"of {result['total']} by sign-off slack (ps)")
    name_width = max([len(row["endpoint"]) for row in result["rows"]] + [8])
    if kind == "register":
        print(f"{'Endpoint':{name_width}} {'Sign-off':>9} {'Flow':>9} {'Difference':>10}  Start point")
    else:
        references = sorted({row["reference"] for row in result["rows"]})
        print(f"Reference registers in the flow: {', '.join(references)}")
        print(f"{'Endpoint':{name_width}} {'Sign-off':>9} {'Flow':>9} {'Spread':>7} {'Credit':>7} "
              f"{'Sum':>9} {'Difference':>10}  Start point")
    for row in result["rows"]:
        start = row["start"]
        if row["flow_start"] != start:
            start += f" (flow: {row['flow_start']})"
        if kind == "register":
            print(f"{row['endpoint']:{name_width}} {row['signoff']:9.1f} {row['flow']:9.1f} "
                  f"{row['difference']:10.1f}  {start}")
        else:
            spread = "-" if row["spread"] is None else f"{row['spread']:.1f}"
            print(f"{row['endpoint']:{name_width}} {row['signoff']:9.1f} {row['flow']:9.1f} {spread:>7} "
                  f"{row['credit']:7.1f} {row['reading']:9.1f} {row['difference']:10.1f}  {start}")
    for endpoint in result["missing"]:
        print(f"FAIL  {endpoint}: missing in the flow")


def summary_line(result):
    rows = result["rows"]
    if not rows:
        return f"{result['title']:15} {result['kind']:9} {0:5d}"
    mean = sum(row["difference"] for row in rows) / len(rows)
    largest = max(rows, key=lambda row: abs(row["difference"]))
    return (f"{result['title']:15} {result['kind']:9} {len(rows):5d} {mean:9.2f} "
            f"{largest['difference']:12.2f}  {largest['endpoint']}")


def write_summary(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as summary:
        summary.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="endpoint table of flow/timing_compare.tcl")
    parser.add_argument("--signoff", required=True, help="timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("--summary", required=True, help="summary file to write")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each set")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        results = []
        for mode, corner, check, side in SETS:
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), side)
            scene = f"{mode}_{corner.lower()}"
            if scene not in flow:
                raise InputError(f"{args.flow} holds no rows of {scene}")
            for kind in ("register", "port"):
                results.append(compare(f"{mode} {corner} {check}", kind, signoff, flow[scene], args.count))
    except (InputError, OSError) as error:
        lines = [f"FAIL  {error}", "timing compare: FAIL, the tables could not be read"]
        print("\n".join(lines))
        write_summary(args.summary, lines)
        return 1

    print("Flow slack is read by the router's timer in the session of the final step.")
    print("For port endpoints the sum adds the spread at the reference register and takes")
    print("off the credit against the launching register. The difference is the flow's")
    print("reading (the sum at ports) less sign-off's.")
    for result in results:
        print_set(result)

    lines = [f"{'Set':15} {'Kind':9} {'Count':>5} {'Mean (ps)':>9} {'Largest (ps)':>12}  Endpoint of the largest",
             *[summary_line(result) for result in results]]
    compared = [row for result in results if result["kind"] == "register" for row in result["rows"]]
    missing = [(result["title"], endpoint) for result in results for endpoint in result["missing"]]
    if compared:
        largest = max(compared, key=lambda row: abs(row["difference"]))
        lines += ["", f"Largest difference on register endpoints: {largest['difference']:+.2f} ps "
                      f"at {largest['endpoint']}"]
    lines += [f"FAIL  {title}: {endpoint} missing in the flow" for title, endpoint in missing]
    if missing:
        lines.append(f"timing compare: FAIL, endpoints of sign-off missing in the flow: {len(missing)}")
    else:
        lines.append(f"timing compare: pass, {sum(len(result['rows']) for result in results)} endpoints compared")

    print()
    print("\n".join(lines))
    write_summary(args.summary, lines)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
