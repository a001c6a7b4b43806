"""Writes the sign-off power sources of the top from its bump map and power grid.

The bumps stand in rows 50 um apart, VDD and VSS alternating every 25 um along each row, so that each
rail's bumps are 50 um apart both ways; the pattern is centred on the die, with as many columns and
rows as fit with their 16 um pads inside it. Each bump feeds
its rail at points 2 um apart along every M9 and M8 strap of that rail under its pad, since one point
a bump would overstate the drop. The table replaces everything from the marker line to the end of
the configuration. With --vsrc the bumps are also written as pad-sized sources for the flow's own drop
estimate, a file for each rail.
"""
import argparse
import re

PITCH = 50.0
COLUMN = PITCH / 2
PAD = 16.0
STEP = 2.0
MARKER = "# power sources, written by flow/top/bump_sources.py from the die size and the grid"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")] if "END SPECIALNETS" in text else ""
    straps = {}
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        net = name.group(1)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M[89])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", block):
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            straps.setdefault(net, []).append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return die, straps


def bumps(die, net):
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD) // COLUMN) + 1
    rows = int((height - PAD) // PITCH) + 1
    left = die[0] + (width - (columns - 1) * COLUMN) / 2
    bottom = die[1] + (height - (rows - 1) * PITCH) / 2
    first = 0 if net == "VDD" else 1
    return [(left + column * COLUMN, bottom + row * PITCH)
            for row in range(rows) for column in range(first, columns, 2)]


def points(site, straps):
    cx, cy = site
    low_x, high_x, low_y, high_y = cx - PAD / 2, cx + PAD / 2, cy - PAD / 2, cy + PAD / 2
    found = []
    steps = [i * STEP for i in range(int(PAD / STEP) + 1)]
    for layer, x0, y0, x1, y1 in straps:
        if layer == "M9" and low_x <= x0 <= high_x:
            found += [(layer, x0, low_y + step) for step in steps if y0 <= low_y + step <= y1]
        if layer == "M8" and low_y <= y0 <= high_y:
            found += [(layer, low_x + step, y0) for step in steps if x0 <= low_x + step <= x1]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top with its power grid")
    parser.add_argument("--config", help="sign-off configuration whose power sources are written")
    parser.add_argument("--vsrc", help="folder for the flow's source files, NET.vsrc")
    parser.add_argument("--volts", type=float, default=0.63, help="supply of the flow's corner")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    table = [MARKER, "[power]"]
    for net in ("VDD", "VSS"):
        sites = bumps(die, net)
        found = set()
        for site in sites:
            under = points(site, straps.get(net, []))
            if not {layer for layer, _, _ in under} >= {"M8", "M9"}:
                raise SystemExit(f"the {net} bump at {site} has no strap of its rail on M8 and M9 under its pad")
            found |= {(layer, round(x, 3), round(y, 3)) for layer, x, y in under}
        found = sorted(found)
        if args.vsrc:
            volts = args.volts if net == "VDD" else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as handle:
                for x, y in sites:
                    handle.write(f"{x:.3f}, {y:.3f}, {PAD:.1f}, {volts:.3f}\n")
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found)
        table.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(sites)} bumps, {len(found)} feed points")
    if args.config:
        text = open(args.config).read()
        if MARKER in text:
            text = text[:text.index(MARKER)]
        open(args.config, "w").write(text.rstrip("\n") + "\n\n" + "\n".join(table) + "\n")


if __name__ == "__main__":
    main()
