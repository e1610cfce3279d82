#!/usr/bin/env python3
# =============================================================================
# draw_layout.py           Unit map of a placed or routed DEF
# =============================================================================

import argparse
import re
import struct
import zlib

import numpy as np

UNITS = [
    ("u_ingest", (230, 159, 0)),
    ("g_slice", (86, 180, 233)),
    ("u_match_select", (0, 158, 115)),
    ("u_pos_store", (0, 158, 115)),
    ("u_match_list", (240, 228, 66)),
    ("u_sampler", (240, 228, 66)),
    ("u_solver", (213, 94, 0)),
    ("u_scorer", (204, 121, 167)),
    ("u_output", (0, 114, 178)),
    ("u_regs", (150, 150, 255)),
    ("u_cdc", (150, 150, 255)),
]
OTHER = (110, 110, 110)
MACRO = (60, 60, 60)
OUTLINE = (200, 200, 200)
MARK = (255, 255, 255)
REVISION = (255, 40, 40)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(instance, master):
    if master.startswith("fakeram"):
        return MACRO
    for prefix, colour in UNITS:
        if instance.startswith(prefix):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark", help="file of instance names to draw in white, framed together")
    parser.add_argument("--islands", action="store_true",
                        help="draw the spare cells in white, each island framed, and the revision cells in red")
    args = parser.parse_args()
    marked = set()
    if args.mark:
        marked = {line.strip() for line in open(args.mark) if line.strip()}

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)

    # Components
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    drawn = 0
    boxes = []
    groups = {}
    for match in pattern.finditer(section):
        instance, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = (int(x) / units - die[0]) * scale
        y0 = (int(y) / units - die[1]) * scale
        x1 = x0 + max(width * scale, 1.0)
        y1 = y0 + max(tall * scale, 1.0)
        rows = slice(max(height - int(np.ceil(y1)), 0), height - int(y0))
        cols = slice(int(x0), int(np.ceil(x1)))
        name = instance.replace("\\", "")
        image[rows, cols] = colour_of(name, master)
        if name in marked:
            boxes.append((x0, y0, x1, y1))
        island = re.match(r"SPARE_(i\d+)_", name)
        if args.islands and island:
            groups.setdefault(island.group(1), (MARK, []))[1].append((x0, y0, x1, y1))
        elif args.islands and name.startswith("u_regs.u_revision."):
            groups.setdefault("revision", (REVISION, []))[1].append((x0, y0, x1, y1))
        drawn += 1

    # Marked cells, three pixels at least, and a frame around each group
    for colour, group in [(MARK, boxes)] + list(groups.values()):
        for x0, y0, x1, y1 in group:
            image[max(height - int(np.ceil(y1)) - 1, 0):height - int(y0) + 1,
                  max(int(x0) - 1, 0):int(np.ceil(x1)) + 1] = colour
        if not group:
            continue
        pad = 6 if group is boxes else 3
        left = max(int(min(box[0] for box in group)) - pad, 0)
        right = min(int(np.ceil(max(box[2] for box in group))) + pad, args.width - 1)
        bottom = max(int(min(box[1] for box in group)) - pad, 0)
        top = min(int(np.ceil(max(box[3] for box in group))) + pad, height - 1)
        image[height - 1 - top, left:right + 1] = colour
        image[height - 1 - bottom, left:right + 1] = colour
        image[height - 1 - top:height - bottom, left] = colour
        image[height - 1 - top:height - bottom, right] = colour

    image[0, :] = OUTLINE
    image[-1, :] = OUTLINE
    image[:, 0] = OUTLINE
    image[:, -1] = OUTLINE
    write_png(args.png, image)
    print(f"{drawn} instances drawn, {len(boxes)} of them marked, {len(groups)} groups framed, "
          f"{args.width} x {height} pixels")


if __name__ == "__main__":
    main()
