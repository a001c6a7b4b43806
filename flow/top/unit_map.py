#!/usr/bin/env python3
"""A picture of the placed top with each cell coloured by the unit that it belongs to."""
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import defread  # noqa: E402
from unit_map import write_png  # noqa: E402

# units of the top, by instance name, and their colours
TOP_UNITS = [
    ("front end and resets", r"^(u_front_end|u_rst_sync)\.", (230, 60, 60)),
    ("ring node", r"^(u_ring_node|u_ring_rst_sync)\.", (250, 150, 40)),
    ("SRAM sequencer and fill register", r"^u_sram_seq\.", (240, 230, 60)),
    ("value distribution", r"^u_value_dist_\d\.", (60, 200, 90)),
    ("activation stage 1", r"^u_act_pass\..*(data_1|valid_1|capture_1)", (60, 230, 230)),
    ("activation stage 2", r"^u_act_pass\.", (60, 110, 240)),
    ("result collector", r"^u_collector\.", (240, 60, 240)),
    ("scan lock-up latches", r"^scan_lockup_", (255, 255, 255)),
]
OTHER = (110, 110, 110)
PHYSICAL = (45, 45, 45)
MACRO = (150, 120, 110)
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def unit_of(name):
    plain = name.replace("\\", "")
    for index, (_, pattern, _) in enumerate(TOP_UNITS):
        if re.match(pattern, plain):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_CELL_LEFS", "").split()
                        + os.environ.get("FLOW_MACRO_LEFS", "").split())
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    design = defread.read_def(args.def_path)
    sizes = defread.read_lef_sizes(args.lef)

    # gates take the unit of the registers that they feed, found backward from the registers' inputs
    drivers = {}
    for net, connections in design.nets.items():
        owners = [owner for owner, pin in connections if pin in OUTPUTS]
        for owner, pin in connections:
            if pin not in OUTPUTS:
                drivers.setdefault(owner, []).extend(owners)
    settled = {name: unit for name in design.components if (unit := unit_of(name)) is not None}
    frontier = list(settled)
    while frontier:
        following = []
        for name in frontier:
            for driver in drivers.get(name, []):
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
        width, cell_height, kind = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        left = int((component.place[0] - x0) * scale)
        right = max(left + 1, int((component.place[0] + width * design.units - x0) * scale))
        bottom = int((component.place[1] - y0) * scale)
        top = max(bottom + 1, int((component.place[1] + cell_height * design.units - y0) * scale))
        if kind.startswith("BLOCK"):
            colour = MACRO
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", component.master):
            colour = PHYSICAL
        else:
            unit = settled.get(name)
            colour = OTHER if unit is None else TOP_UNITS[unit][2]
        image[height - top:height - bottom, left:right] = colour
    write_png(args.output, image)
    for unit, _, colour in TOP_UNITS:
        print(f"{unit}: rgb{colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
