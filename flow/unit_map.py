#!/usr/bin/env python3
"""A picture of a placed DEF with each cell coloured by the unit that it belongs to."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

# units of the tile, by register name, and their colours
TILE_UNITS = [
    ("input registers", r"^(score_q|row_start_q|row_end_q|value_q|rst_n_q|beat_valid|last_valid)", (230, 60, 60)),
    ("value delay", r"^value_(max|lookup|interp|weight)_q", (250, 150, 40)),
    ("exponent unit", r"^u_exponent\.", (240, 230, 60)),
    ("row sum", r"^u_rowsum\.", (240, 60, 240)),
    ("snapshot bank", r"^u_snapshot\.", (60, 230, 230)),
    ("reciprocal", r"^u_reciprocal\.", (150, 90, 230)),
    ("normalizer", r"^u_normalizer\.", (255, 255, 255)),
]
LANE = re.compile(r"^lane\[(\d+)\]\.")
LANE_COLOURS = [(40, 90 + 10 * index, 200 - 6 * index) if index % 2 == 0 else (60, 170 + 5 * index, 90)
                for index in range(16)]
OTHER = (110, 110, 110)
PHYSICAL = (45, 45, 45)


def unit_of(name):
    plain = name.replace("\\", "")
    match = LANE.match(plain)
    if match:
        return ("lane", int(match.group(1)))
    for unit, pattern, _ in TILE_UNITS:
        if re.match(pattern, plain):
            return (unit, 0)
    return None


def colour_of(unit):
    if unit is None:
        return OTHER
    if unit[0] == "lane":
        return LANE_COLOURS[unit[1] % 16]
    return next(colour for name, _, colour in TILE_UNITS if name == unit[0])


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_CELL_LEFS", "").split())
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    design = defread.read_def(args.def_path)
    sizes = defread.read_lef_sizes(args.lef)

    # gates take the unit of the registers that they feed, found forward along their output nets
    drives = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if pin in ("Y", "QN", "CON", "SN", "GCLK"):
                drives.setdefault(owner, []).append(net)
    loads = {net: [owner for owner, pin in connections if pin not in ("Y", "QN", "CON", "SN", "GCLK")]
             for net, connections in design.nets.items()}
    units = {name: unit_of(name) for name in design.components}
    settled = {name: unit for name, unit in units.items() if unit is not None}
    frontier = list(settled)
    reverse = {}
    for owner, nets in drives.items():
        for net in nets:
            for load in loads.get(net, []):
                reverse.setdefault(load, []).append(owner)
    while frontier:
        following = []
        for name in frontier:
            for driver in reverse.get(name, []):
                if driver not in settled and driver in design.components:
                    settled[driver] = settled[name]
                    following.append(driver)
        frontier = following

    x0, y0, x1, y1 = design.die
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    for name, component in design.components.items():
        if component.place is None or component.master not in sizes:
            continue
        width, cell_height, _ = sizes[component.master]
        left = int((component.place[0] - x0) * scale)
        right = max(left + 1, int((component.place[0] + width * design.units - x0) * scale))
        bottom = int((component.place[1] - y0) * scale)
        top = max(bottom + 1, int((component.place[1] + cell_height * design.units - y0) * scale))
        colour = PHYSICAL if re.match(r"^(TAPCELL|FILLER|DECAP)", component.master) else colour_of(settled.get(name))
        image[height - top:height - bottom, left:right] = colour
    write_png(args.output, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
