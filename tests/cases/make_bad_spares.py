#!/usr/bin/env python3
# ==============================================================================
# make_bad_spares.py       Good and bad layouts for the spare check
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares as spares  # noqa: E402

FAULTS = ("tie-on-logic", "no-island", "revision-swap", "revision-apart", "spare-clock", "mix", "unfixed",
          "tie-layer", "used-tied")

UNITS  = 1000
SITE   = 54
HEIGHT = 270
ROWS   = 30
SITES  = 1750
ROW_X  = 1080
ROW_Y  = 1080


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ------------------------------------------------------------------------------
# Small layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, library):
        self.library = library
        self.free = [[True] * SITES for _ in range(ROWS)]
        self.components = []
        self.nets = {}
        self.order = []

    def place(self, name, master, row, site, status="PLACED"):
        width = round(self.library.masters[master].width * UNITS) // SITE
        if site < 0 or site + width > SITES or not all(self.free[row][site:site + width]):
            raise ValueError(f"no room for {name} at row {row} site {site}")
        self.free[row][site:site + width] = [False] * width
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append((name, master, status, ROW_X + site * SITE, ROW_Y + row * HEIGHT, orient))
        return site + width

    def fits(self, master, row, site):
        width = round(self.library.masters[master].width * UNITS) // SITE
        return 0 <= site and site + width <= SITES and all(self.free[row][site:site + width])

    def connect(self, net, instance, pin, use="SIGNAL"):
        if net not in self.nets:
            self.nets[net] = {"pins": [], "use": use, "wiring": None}
            self.order.append(net)
        self.nets[net]["pins"].append((instance, pin))

    def text(self, ports):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fme ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {2 * ROW_X + SITES * SITE} {2 * ROW_Y + ROWS * HEIGHT} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {ROW_Y + row * HEIGHT} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO {SITES} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, status, x, y, orient in self.components:
            lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(ports)} ;")
        for port, direction in ports:
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.order)} ;")
        for net in self.order:
            entry = self.nets[net]
            pins = " ".join(f"( {escape(cell)} {pin} )" for cell, pin in entry["pins"])
            wiring = f"\n      {entry['wiring']}" if entry["wiring"] else ""
            lines.append(f"    - {escape(net)} {pins} + USE {entry['use']}{wiring} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def make_layout(library, routed):
    layout = Layout(library)

    # Taps at both row ends
    for row in range(ROWS):
        layout.place(f"TAP_{row}_0", "TAPCELL_ASAP7_75t_R", row, 0, "FIXED")
        layout.place(f"TAP_{row}_1", "TAPCELL_ASAP7_75t_R", row, SITES - 2, "FIXED")

    # Islands in row 13, a tie cell before every 16 inputs
    for island, middle in (("i00", 24.0), ("i01", 71.0)):
        start = int((middle - 6.0) * UNITS - ROW_X) // SITE
        row, site = 13, start
        inputs = spares.TIE_INPUTS
        tie = -1
        for cell, count in spares.MIX.items():
            master = cell + spares.LIBRARY_SUFFIX
            pins = library.masters[master].inputs
            for index in range(count):
                names = []
                if inputs + len(pins) > spares.TIE_INPUTS:
                    tie += 1
                    inputs = 0
                    names.append((f"SPARE_{island}_tie_{tie}", spares.TIE_MASTER))
                names.append((f"SPARE_{island}_{cell}_{index}", master))
                for name, cell_master in names:
                    if not layout.fits(cell_master, row, site):
                        row, site = row + 1, start
                    site = layout.place(name, cell_master, row, site, "FIXED") + 1
                    if cell_master == spares.TIE_MASTER:
                        layout.connect(f"SPARE_{island}_tie_net_{tie}", name, spares.TIE_PIN)
                for pin in pins:
                    layout.connect(f"SPARE_{island}_tie_net_{tie}", f"SPARE_{island}_{cell}_{index}", pin)
                inputs += len(pins)

    # Revision cells, each pair abutting, beside u_regs
    site = int(52.0 * UNITS - ROW_X) // SITE
    for bit in range(spares.REVISION_BITS):
        row = 15 + bit % 2
        column = site + (bit // 2) * 10
        end = layout.place(f"u_regs.u_revision.u_rev_hi_{bit}", spares.REVISION_HIGH[0], row, column)
        layout.place(f"u_regs.u_revision.u_rev_lo_{bit}", spares.REVISION_LOW[0], row, end)
        master, pin = spares.REVISION_HIGH if (spares.REVISION >> bit) & 1 else spares.REVISION_LOW
        driver = f"u_regs.u_revision.u_rev_{'hi' if master == spares.REVISION_HIGH[0] else 'lo'}_{bit}"
        layout.connect(f"u_regs.u_revision.rev[{bit}]", driver, pin)

    # Read path of the ID and the hrdata flops on one scan chain
    site = int(51.0 * UNITS - ROW_X) // SITE
    layout.place("u_regs.id_decode", "INVx1_ASAP7_75t_R", 18, site)
    layout.connect("u_regs.id_select", "u_regs.id_decode", "Y")
    layout.connect("ahb_hclk", "PIN", "ahb_hclk", "CLOCK")
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_in", "PIN", "scan_in")
    scan = "scan_in"
    for bit in range(spares.REVISION_BITS):
        row = 19 + bit % 4
        column = site + (bit // 4) * 50
        column = layout.place(f"u_regs.read_id_{bit}", "AND2x2_ASAP7_75t_R", row, column) + 1
        column = layout.place(f"u_regs.read_mux_{bit}", "OR2x2_ASAP7_75t_R", row, column) + 1
        flop = f"u_regs.hrdata[{bit}]$_SDFF_PP0_"
        layout.place(flop, "SDFHx1_ASAP7_75t_R", row, column)
        layout.connect(f"u_regs.u_revision.rev[{bit}]", f"u_regs.read_id_{bit}", "A")
        layout.connect("u_regs.id_select", f"u_regs.read_id_{bit}", "B")
        layout.connect(f"u_regs.id_word[{bit}]", f"u_regs.read_id_{bit}", "Y")
        layout.connect(f"u_regs.id_word[{bit}]", f"u_regs.read_mux_{bit}", "A")
        layout.connect(f"u_regs.read_value[{bit}]", f"u_regs.read_mux_{bit}", "Y")
        layout.connect(f"u_regs.read_value[{bit}]", flop, "D")
        layout.connect("ahb_hclk", flop, "CLK")
        layout.connect("scan_en", flop, "SE")
        layout.connect(scan, flop, "SI")
        scan = f"u_regs.hrdata_q[{bit}]"
        layout.connect(scan, flop, "QN")
    layout.connect(scan, "PIN", "scan_out")

    # Logic: one long inverter chain over every row, named by region
    chain = 0
    previous = None
    for row in range(ROWS):
        for site in range(4, SITES - 6, 17):
            if not layout.fits("INVx1_ASAP7_75t_R", row, site):
                continue
            x = (ROW_X + site * SITE) / UNITS
            unit = "u_ingest" if x < 50 else "u_regs" if x < 60 else "u_cdc.status_copy" if x < 63 else "u_scorer"
            name = f"{unit}.inv_{chain}"
            layout.place(name, "INVx1_ASAP7_75t_R", row, site)
            if previous:
                layout.connect(f"chain_{chain}", previous, "Y")
                layout.connect(f"chain_{chain}", name, "A")
            previous = name
            chain += 1
    layout.connect("u_regs.id_select_in", previous, "Y")
    layout.connect("u_regs.id_select_in", "u_regs.id_decode", "A")
    for bit in range(spares.REVISION_BITS):
        layout.connect(f"chain_{100 + bit}", f"u_regs.read_mux_{bit}", "B")

    if routed:
        route_ties(layout)
    ports = [("ahb_hclk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT")]
    return layout.text(ports)


def route_ties(layout):
    """An M2 trunk along the island's row with an M1 stub at every pin."""
    places = {name: (x, y) for name, _, _, x, y, _ in layout.components}
    for net in layout.order:
        if not net.startswith(spares.PREFIX):
            continue
        points = [(places[cell][0] + 81, places[cell][1] + HEIGHT // 2) for cell, _ in layout.nets[net]["pins"]]
        if len({y for _, y in points}) != 1:
            sys.exit(f"make_bad_spares: {net} spans more than one row")
        left = min(x for x, _ in points)
        right = max(x for x, _ in points)
        parts = [f"+ ROUTED M2 ( {left} {points[0][1]} ) ( {right} * )"]
        parts += [f"NEW M1 ( {x} {y} ) VIA12" for x, y in points]
        layout.nets[net]["wiring"] = "\n      ".join(parts)


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

class DefText:
    def __init__(self, text):
        self.text = text

    def statements(self, keyword):
        header = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", self.text, re.M)
        end = re.compile(rf"^\s*END\s+{keyword}\b", re.M).search(self.text, header.end())
        return header, end, self.text[header.end():end.start()].split(";")

    def replace(self, keyword, statements):
        header, end, _ = self.statements(keyword)
        count = sum(1 for statement in statements if statement.strip())
        self.text = (self.text[:header.start()] + re.sub(r"\d+", str(count), header.group(0), count=1)
                     + ";".join(statements) + self.text[end.start():])


def connection(instance, pin):
    return re.compile(r"\s*\(\s*" + re.escape(escape(instance)) + r"\s+" + re.escape(pin) + r"\s*\)")


def net_name(statement):
    return spares.unescape(statement.split()[1])


def move_pin(document, instance, pin, target):
    """Take one pin off its net and put it on the target net."""
    _, _, statements = document.statements("NETS")
    pattern = connection(instance, pin)
    found = moved = False
    for index, statement in enumerate(statements):
        if not statement.strip():
            continue
        head, _ = spares.split_net(statement)
        if pattern.search(head):
            statements[index] = pattern.sub("", statement, count=1)
            found = True
    for index, statement in enumerate(statements):
        if statement.strip() and net_name(statement) == target:
            statements[index] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {escape(instance)} {pin} )",
                                       statement, count=1)
            moved = True
    if not (found and moved):
        sys.exit(f"make_bad_spares: cannot move {instance}/{pin} to {target}")
    document.replace("NETS", statements)


def edit_component(document, name, change):
    """Give one component a new status or place."""
    _, _, statements = document.statements("COMPONENTS")
    for index, statement in enumerate(statements):
        if statement.strip() and spares.unescape(statement.split()[1]) == name:
            place = spares.PLACEMENT.search(statement)
            status, x, y = change(place.group(1), int(place.group(2)), int(place.group(3)))
            statements[index] = (statement[:place.start()] + f"+ {status} ( {x} {y} ) {place.group(4)}"
                                 + statement[place.end():])
            document.replace("COMPONENTS", statements)
            return
    sys.exit(f"make_bad_spares: no component {name}")


def remove_cells(document, names):
    """Delete cells, their pins, and the nets left with no pin."""
    _, _, statements = document.statements("COMPONENTS")
    kept = [statement for statement in statements
            if not statement.strip() or spares.unescape(statement.split()[1]) not in names]
    document.replace("COMPONENTS", kept)

    _, _, statements = document.statements("NETS")
    kept = []
    for statement in statements:
        head, tail = spares.split_net(statement)
        pins = spares.CONNECTION.findall(head)
        gone = [(cell, pin) for cell, pin in pins if spares.unescape(cell) in names]
        if pins and len(gone) == len(pins):
            continue
        for cell, pin in gone:
            head = connection(spares.unescape(cell), pin).sub("", head, count=1)
        kept.append(head + tail)
    document.replace("NETS", kept)


def apply_fault(text, fault, library, island=None, bit=0, used=frozenset()):
    design = spares.parse_def(text, "the copied DEF")
    document = DefText(text)

    # Faults are made on free spares, so that an ECO's used spares stay as they are
    spare_cells = sorted((name for name in design.cells if spares.SPARE_NAME.match(name)
                          and spares.SPARE_NAME.match(name).group(2) != "tie" and name not in used), key=natural)

    if fault == "used-tied":
        listed = sorted(used, key=natural) + [spare_cells[0]]
        return "\n".join(listed) + "\n", f"used list with the free spare {spare_cells[0]} added"

    if fault == "tie-on-logic":
        name = next((name for name in spare_cells if "_AND2x2_" in name), spare_cells[0])
        pin = library.masters[design.cells[name][0]].inputs[0]
        target = next(net for net, pins in design.nets.items()
                      if len(pins) >= 2 and design.net_use.get(net, "SIGNAL") == "SIGNAL"
                      and not net.startswith(spares.REVISION_SCOPE)
                      and all(cell != "PIN" and not cell.startswith(spares.PREFIX) for cell, _ in pins))
        move_pin(document, name, pin, target)
        return document.text, f"{name}/{pin} moved onto {target}"

    if fault == "spare-clock":
        name = next(name for name in spare_cells if library.masters[design.cells[name][0]].clocks)
        pin = library.masters[design.cells[name][0]].clocks[0]
        target = next(net for net in design.nets if design.net_use.get(net) == "CLOCK")
        move_pin(document, name, pin, target)
        return document.text, f"{name}/{pin} moved onto the clock net {target}"

    if fault == "revision-swap":
        scope = spares.REVISION_SCOPE
        net = f"{scope}rev[{bit}]"
        for level, (_, pin) in ((1, spares.REVISION_HIGH), (0, spares.REVISION_LOW)):
            name = f"{scope}u_rev_{'hi' if level else 'lo'}_{bit}"
            if design.pin_net.get((name, pin)) == net:
                other_level = 1 - level
                other_pin = (spares.REVISION_HIGH if other_level else spares.REVISION_LOW)[1]
                other = f"{scope}u_rev_{'hi' if other_level else 'lo'}_{bit}"
                _, _, statements = document.statements("NETS")
                for index, statement in enumerate(statements):
                    if statement.strip() and net_name(statement) == net:
                        statements[index] = connection(name, pin).sub(f" ( {escape(other)} {other_pin} )",
                                                                      statement, count=1)
                document.replace("NETS", statements)
                return document.text, f"{net} moved from {name}/{pin} to {other}/{other_pin}"
        sys.exit(f"make_bad_spares: no revision cell drives {net}")

    if fault == "revision-apart":
        name = f"{spares.REVISION_SCOPE}u_rev_lo_{bit}"
        edit_component(document, name, lambda status, x, y: (status, x + 1080, y))
        return document.text, f"{name} moved 1.08 um east"

    if fault == "unfixed":
        name = spare_cells[0]
        edit_component(document, name, lambda status, x, y: ("PLACED", x, y))
        return document.text, f"{name} placed, not fixed"

    if fault == "mix":
        name = [name for name in spare_cells if "_XOR2x1_" in name][-1]
        remove_cells(document, {name})
        return document.text, f"{name} removed"

    if fault == "no-island":
        island = island or lonely_island(design, library)
        names = {name for name in design.cells if name.startswith(f"SPARE_{island}_")}
        remove_cells(document, names)
        return document.text, f"island {island} removed ({len(names)} cells)"

    if fault == "tie-layer":
        if not design.routed:
            sys.exit("make_bad_spares: tie-layer needs a routed DEF")
        net = min(design.wiring, key=natural)
        _, _, statements = document.statements("NETS")
        for index, statement in enumerate(statements):
            if statement.strip() and net_name(statement) == net:
                x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", statements[index].split("+ ROUTED")[1]).groups()
                statements[index] = (statement.rstrip() + f"\n      NEW M4 ( {x} {y} ) VIA45"
                                     f"\n      NEW M5 ( {x} {y} ) ( * {int(y) + 2000} )")
        document.replace("NETS", statements)
        return document.text, f"{net} given an M5 wire"

    sys.exit(f"make_bad_spares: unknown fault {fault}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def lonely_island(design, library):
    """The island without which the most logic cells are out of reach."""
    members = {}
    for name in design.cells:
        match = spares.SPARE_NAME.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    centres = {}
    for island, names in members.items():
        boxes = [spares.box(design, library, name) for name in names]
        centres[island] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / design.units,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / design.units)
    alone = {island: 0 for island in centres}
    for name, (master, *_) in design.cells.items():
        if library.masters[master].kind != "cell" or name.startswith(spares.PREFIX):
            continue
        x, y = spares.centre(design, library, name)
        near = [island for island, (px, py) in centres.items() if math.hypot(x - px, y - py) <= spares.REACH_UM]
        if len(near) == 1:
            alone[near[0]] += 1
    return max(sorted(alone, key=natural), key=lambda island: alone[island])


def main():
    parser = argparse.ArgumentParser(description="Write a small layout for the spare check, or a bad copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--from", dest="source", help="DEF to copy; without it a small layout is made")
    parser.add_argument("--routed", action="store_true", help="route the tie nets of the small layout")
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--island", help="island that no-island removes")
    parser.add_argument("--bit", type=int, default=0, help="revision bit that revision-swap and revision-apart move")
    parser.add_argument("--used", metavar="FILE", help="spares joined to the logic by an ECO, left as they are")
    args = parser.parse_args()

    # used-tied writes a copy of the used list, every other fault a DEF
    try:
        library = spares.read_lefs(args.lef)
        text = Path(args.source).read_text() if args.source else make_layout(library, args.routed)
        used = spares.read_used(args.used) if args.used else set()
        note = "good"
        if args.fault:
            text, note = apply_fault(text, args.fault, library, args.island, args.bit, used)
    except (OSError, spares.ReadError) as error:
        sys.exit(f"make_bad_spares: {error}")
    Path(args.out).write_text(text)
    print(f"{args.out}: {note}")


if __name__ == "__main__":
    main()
