"""Writes the sign-off power sources of the top from its bump map and power grid.

The bumps of each rail stand 50 um apart, VDD from (25, 25) um and VSS from (50, 50) um of the die's
corner, each with a pad of 16 um; a bump is kept where its pad lies inside the die. Each bump feeds
its rail at points 2 um apart along every M9 and M8 strap of that rail under its pad, since one point
a bump would overstate the drop. The table replaces everything from the marker line to the end of
the configuration.
"""
import argparse
import re

PITCH = 50.0
PAD = 16.0
STEP = 2.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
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
    x, y = FIRST[net]
    sites = []
    while y + PAD / 2 <= die[3]:
        column = x
        while column + PAD / 2 <= die[2]:
            sites.append((column, y))
            column += PITCH
        y += PITCH
    return sites


def points(site, straps):
    cx, cy = site
    low_x, high_x, low_y, high_y = cx - PAD / 2, cx + PAD / 2, cy - PAD / 2, cy + PAD / 2
    found = []
    for layer, x0, y0, x1, y1 in straps:
        if layer == "M9" and low_x <= x0 <= high_x and y0 <= low_y and y1 >= high_y:
            found += [(layer, x0, low_y + i * STEP) for i in range(int(PAD / STEP) + 1)]
        if layer == "M8" and low_y <= y0 <= high_y and x0 <= low_x and x1 >= high_x:
            found += [(layer, low_x + i * STEP, y0) for i in range(int(PAD / STEP) + 1)]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top with its power grid")
    parser.add_argument("--config", required=True, help="sign-off configuration whose power sources are written")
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
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found)
        table.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(sites)} bumps, {len(found)} feed points")
    text = open(args.config).read()
    if MARKER in text:
        text = text[:text.index(MARKER)]
    open(args.config, "w").write(text.rstrip("\n") + "\n\n" + "\n".join(table) + "\n")


if __name__ == "__main__":
    main()
