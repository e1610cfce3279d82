#!/usr/bin/env python3
# ==============================================================================
# splice.py                Wires of the ECO cut and spliced into the DEF
# ==============================================================================

import argparse
import re
import sys


def read_changes(path):
    changes = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        name, change = fields[0], fields[1]
        boxes = []
        if len(fields) > 3 and fields[3]:
            boxes = [tuple(int(value) for value in box.split(",")) for box in fields[3].split(" ")]
        changes[name.replace("\\", "")] = (change, boxes)
    return changes


def net_statements(text):
    """Start and end offsets of each statement of the NETS section, by net name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        name = match.group(1).replace("\\", "")
        statements[name] = (start + match.start(), start + match.end())
    return statements


def split_routing(statement):
    """Header of a net statement and its routing elements, one per NEW."""
    position = statement.find("+ ROUTED")
    if position < 0:
        return statement.rstrip(";").rstrip(), []
    header = statement[:position].rstrip()
    body = statement[position + len("+ ROUTED"):].rstrip().rstrip(";")
    elements = [element.strip() for element in re.split(r"\bNEW\b", body)]
    return header, [element for element in elements if element]


def join_routing(header, elements):
    if not elements:
        return header + " ;"
    lines = [header, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " ;"


# ------------------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------------------

def touches_pin(element, boxes):
    """An M1 segment or a V1 via of the element that lies on a pin box."""
    match = re.match(r"(\w+)\s+(.*)$", element)
    layer, rest = match.groups()
    if layer != "M1":
        return False
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", rest)
    coordinates = []
    last_x = last_y = None
    for x, y in points:
        last_x = last_x if x == "*" else int(x)
        last_y = last_y if y == "*" else int(y)
        coordinates.append((last_x, last_y))
    for x_min, y_min, x_max, y_max in boxes:
        for x, y in coordinates:
            if x_min <= x <= x_max and y_min <= y <= y_max:
                return True
    return False


VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
              "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def via(element):
    """Via name and place of a via element, else None."""
    match = re.fullmatch(r"(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA\d\d)", element)
    if not match:
        return None
    return match.group(4), int(match.group(2)), int(match.group(3))


def on_segment(x, y, seg):
    _, x1, y1, x2, y2 = seg
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def joined(first, second):
    """Two elements of one net that touch: segments end to end or crossing, or
    a via on a segment of one of its layers."""
    for a, b in ((first, second), (second, first)):
        va, sb = via(a), segment(b)
        if va and sb and sb[0] in VIA_LAYERS.get(va[0], ()) and on_segment(va[1], va[2], sb):
            return True
    sa, sb = segment(first), segment(second)
    if sa and sb and sa[0] == sb[0]:
        return any(on_segment(x, y, sb) for x, y in ((sa[1], sa[2]), (sa[3], sa[4]))) or \
               any(on_segment(x, y, sa) for x, y in ((sb[1], sb[2]), (sb[3], sb[4])))
    return False


def prune(kept, removed):
    """Removes the M2 segments and V2 vias left hanging by the cut.

    Pins are on M1 and are reached through V1 only, so a hanging M2 segment
    or V2 via serves nothing. Pruning stops at M3, so the stub that replaces
    the lost pin lands on the M3 wire that stays.
    """
    front = list(removed)
    while front:
        gone = front.pop()
        for element in list(kept):
            if not joined(gone, element):
                continue
            prunable = (segment(element) and segment(element)[0] == "M2") or \
                       (via(element) and via(element)[0] == "VIA23")
            if prunable and sum(joined(element, other) for other in kept if other is not element) <= 1:
                kept.remove(element)
                front.append(element)
    return kept


def cut(arguments):
    changes = read_changes(arguments.nets)
    text = open(arguments.def_in).read()
    statements = net_statements(text)
    pieces = []
    last = 0
    removed_total = 0
    for name, (change, boxes) in sorted(changes.items(), key=lambda item: statements.get(item[0], (0, 0))[0]):
        if change != "stub" or not boxes:
            continue
        start, end = statements[name]
        header, elements = split_routing(text[start:end])
        kept = [element for element in elements if not touches_pin(element, boxes)]
        kept = prune(kept, [element for element in elements if element not in kept])
        removed = len(elements) - len(kept)
        if removed == 0:
            sys.exit(f"cut: no wire of {name} lies on the pins that it lost")
        print(f"cut: {name}: {removed} element(s) on lost pins removed")
        removed_total += removed
        pieces.append(text[last:start])
        pieces.append(join_routing(header, kept))
        last = end
    pieces.append(text[last:])
    open(arguments.def_out, "w").write("".join(pieces))
    print(f"cut: {removed_total} element(s) removed in all")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def segment(element):
    """Layer and end points of a plain two-point segment, else None."""
    match = re.fullmatch(r"(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", element)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return layer, x1, y1, x2, y2


def covered(element, old_elements):
    """A stub segment that runs inside one old segment of the same layer.

    The router draws the last piece of a stub along the pin shape that it
    reaches, which is the old wire, so that piece adds no connection.
    """
    new = segment(element)
    if new is None:
        return False
    layer, x1, y1, x2, y2 = new
    for old_element in old_elements:
        old = segment(old_element)
        if old is None or old[0] != layer:
            continue
        _, u1, v1, u2, v2 = old
        if x1 == x2 == u1 == u2 and min(v1, v2) <= min(y1, y2) and max(y1, y2) <= max(v1, v2):
            return True
        if y1 == y2 == v1 == v2 and min(u1, u2) <= min(x1, x2) and max(x1, x2) <= max(u1, u2):
            return True
    return False

def splice(arguments):
    changes = read_changes(arguments.nets)
    base = open(arguments.def_in).read()
    routed = open(arguments.routed).read()
    base_statements = net_statements(base)
    routed_statements = net_statements(routed)

    pieces = []
    last = 0
    counts = {"new": 0, "reroute": 0, "stub": 0}
    for name, (change, boxes) in sorted(changes.items(), key=lambda item: base_statements[item[0]][0]):
        start, end = base_statements[name]
        header, elements = split_routing(base[start:end])
        if name not in routed_statements:
            sys.exit(f"splice: {name} is missing from the routed session")
        new_start, new_end = routed_statements[name]
        _, new_elements = split_routing(routed[new_start:new_end])
        if not new_elements and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) > 1:
            sys.exit(f"splice: {name} has pins to join but no new wiring")
        if change in ("new", "reroute"):
            elements = new_elements
        else:
            kept = [element for element in new_elements if not covered(element, elements)]
            dropped = len(new_elements) - len(kept)
            if dropped:
                print(f"splice: {name}: {dropped} stub segment(s) along the old wire left out")
            elements = elements + kept
        counts[change] += 1
        pieces.append(base[last:start])
        pieces.append(join_routing(header, elements))
        last = end
    pieces.append(base[last:])
    open(arguments.def_out, "w").write("".join(pieces))
    print(f"splice: {counts['new']} new nets, {counts['reroute']} routed again, {counts['stub']} with stubs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("cut", "splice"):
        sub = commands.add_parser(command)
        sub.add_argument("--nets", required=True)
        sub.add_argument("--def-in", required=True)
        sub.add_argument("--def-out", required=True)
        if command == "splice":
            sub.add_argument("--routed", required=True)
    arguments = parser.parse_args()
    {"cut": cut, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
