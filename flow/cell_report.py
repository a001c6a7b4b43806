#!/usr/bin/env python3
"""Cell count, area and threshold-voltage share of a netlist of ASAP7 cells."""
import argparse
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_CELL_LEFS", "").split())
    parser.add_argument("--slvt-cap", type=float, default=0.28)
    args = parser.parse_args()
    areas = lef_areas(args.lef)
    cells = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                cells[match.group(1)] += 1
    total = sum(cells.values())
    if not total:
        sys.exit(f"{args.netlist}: no cells found")
    area = sum(count * areas.get(name, 0.0) for name, count in cells.items())
    flavour = Counter()
    for name, count in cells.items():
        flavour[name.rsplit("_", 1)[1]] += count
    flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    slvt = flavour["SL"] / total
    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for vt in ("L", "R", "SL"):
        print(f"vt_{vt} {flavour[vt]} {100.0 * flavour[vt] / total:.1f}%")
    print(f"slvt_share {100.0 * slvt:.1f}% (cap {100.0 * args.slvt_cap:.0f}%)")
    return 0 if slvt <= args.slvt_cap else 1


if __name__ == "__main__":
    sys.exit(main())
