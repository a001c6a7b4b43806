#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

# targets of the statement of work
TARGET_UTILIZATION = 0.58
CORE_ROWS = 249
CORE_SITES = 1245
UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.05
INPUT_EDGE = "west"
OUTPUT_EDGE = "east"
SCAN_CHAINS = 2

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)\w*x\d")
INVERTER = re.compile(r"^INVx")
EDGE_NAMES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


def read_settings(path):
    """The 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}\"")
                settings[match.group(1)] = value
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what, detail=""):
        print(f"{'PASS' if condition else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1
        return condition


def edge_of(box, die):
    """The die edge that a pin shape touches, or None."""
    _, x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return None


def trace_chain(design, start, end, scan_pins):
    """Flops from the scan input port to the scan output port, following SI and QN."""
    pin_net = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    net = design.pins[start].net if start in design.pins else None
    path = []
    seen = set()
    while net is not None:
        connections = design.nets.get(net, [])
        if ("PIN", end) in connections:
            return path, None
        # the port's own buffer between the last flop and the scan output
        buffers = [owner for owner, pin in connections if pin == "A" and owner in design.components
                   and design.components[owner].master.startswith("BUF")]
        if path and len(buffers) == 1 and ("PIN", end) in design.nets.get(pin_net.get((buffers[0], "Y")), []):
            return path, None
        loads = [owner for owner, pin in connections if pin == scan_pins["in"] and owner in design.components]
        if len(loads) != 1:
            return path, f"net {net} feeds {len(loads)} scan inputs"
        flop = loads[0]
        if flop in seen:
            return path, f"loop at {flop}"
        seen.add(flop)
        path.append(flop)
        net = pin_net.get((flop, scan_pins["out"]))
    return path, f"chain stops at {path[-1] if path else start}"


def buffered_loads(design, net, pin_nets):
    """Pins that a net reaches through buffers and inverters, each with its polarity (True where inverted)."""
    reached = {}
    pending = [(net, False)]
    done = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in done:
            continue
        done.add((current, inverted))
        for owner, pin in design.nets.get(current, []):
            component = design.components.get(owner)
            if component is None:
                continue
            if BUFFER.match(component.master) and pin == "A":
                pending.extend((after, inverted) for after in pin_nets.get((owner, "Y"), []))
            elif INVERTER.match(component.master) and pin == "A":
                pending.extend((after, not inverted) for after in pin_nets.get((owner, "Y"), []))
            else:
                reached.setdefault((owner, pin), set()).add(inverted)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tech-lef", default=os.environ.get("FLOW_TECH_LEF"))
    parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_CELL_LEFS", "").split())
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    design = defread.read_def(args.def_path)
    sizes = defread.read_lef_sizes(args.lef)
    layers = defread.read_lef_layers(args.tech_lef)
    layer_index = {name: index for index, (name, _) in enumerate(layers)}
    direction = dict(layers)
    check = Check()
    unit = design.units

    # settings against the targets
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer", top_layer)
    check.expect((int(settings["core_rows"]), int(settings["core_sites"])) == (CORE_ROWS, CORE_SITES), "core setting",
                 f"{settings['core_rows']} rows of {settings['core_sites']} sites for {CORE_ROWS} of {CORE_SITES}")
    check.expect(EDGE_NAMES[settings["input_edge"]] == INPUT_EDGE, "input edge setting", settings["input_edge"])
    check.expect(EDGE_NAMES[settings["output_edge"]] == OUTPUT_EDGE, "output edge setting", settings["output_edge"])
    check.expect(layer_index[settings["max_routing_layer"]] <= layer_index[top_layer], "top routing layer setting",
                 f"{settings['max_routing_layer']}, limit {top_layer}")
    check.expect(int(settings["scan_chains"]) == SCAN_CHAINS, "scan chain setting", settings["scan_chains"])

    # outline and utilization
    die = design.die
    rows = design.rows
    row_height = min(height for name, (width, height, kind) in sizes.items() if STANDARD_CELL.search(name))
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows), max(row[2] for row in rows) + round(row_height * unit))
    core_width = (core[2] - core[0]) / unit
    core_height = (core[3] - core[1]) / unit
    aspect = core_height / core_width
    check.expect(abs(aspect - 1.0) <= ASPECT_TOLERANCE, "near-square core",
                 f"{core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    cell_area = 0.0
    tap_area = 0.0
    missing = set()
    unplaced = []
    outside = []
    macros = []
    for component in design.components.values():
        if component.master not in sizes:
            missing.add(component.master)
            continue
        width, height, kind = sizes[component.master]
        if not STANDARD_CELL.search(component.master) or kind.startswith("BLOCK"):
            macros.append(component)
        if component.place is None:
            unplaced.append(component.name)
            continue
        x, y = component.place
        if x < core[0] or y < core[1] or x + width * unit > core[2] + 1 or y + height * unit > core[3] + 1:
            outside.append(component.name)
        if PHYSICAL_CELL.match(component.master):
            tap_area += width * height
        else:
            cell_area += width * height
    check.expect(not missing, "cells known from the LEF", ", ".join(sorted(missing)[:5]))
    check.expect(not unplaced, "every cell placed", f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced else "")
    utilization = cell_area / (core_width * core_height)
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{100 * utilization:.1f}% of the core in cells, {100 * tap_area / core_width / core_height:.1f}% in taps, "
                 f"target {100 * TARGET_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    # keep-outs: the core margin and placement blockages stay free of cells
    margin = float(settings["core_margin"])
    check.expect(abs(core[0] / unit - margin) < 1e-3 and abs((die[2] - core[2]) / unit - margin) < 1e-3 and
                 abs(core[1] / unit - margin) < 1e-3 and abs((die[3] - core[3]) / unit - margin) < 1e-3,
                 "core margin", f"{margin} um on every side")
    check.expect(not outside, "no cell in the core margin", f"{len(outside)} cells, such as {outside[:3]}" if outside else "")
    blocked = []
    for _, x1, y1, x2, y2 in design.blockages:
        for component in design.components.values():
            if component.place and component.master in sizes:
                width, height, _ = sizes[component.master]
                x, y = component.place
                if x < x2 and x + width * unit > x1 and y < y2 and y + height * unit > y1:
                    blocked.append(component.name)
    check.expect(not blocked, "no cell in a placement blockage", ", ".join(blocked[:3]))

    # macros
    orientations = settings.get("macro_orientations", "N").split()
    wrong = [f"{m.name} {m.orient}" for m in macros if m.orient not in orientations]
    check.expect(not wrong, "macro orientation", f"{len(macros)} macros, allowed {' '.join(orientations)}"
                 + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))

    # pins
    sides = {"INPUT": INPUT_EDGE, "OUTPUT": OUTPUT_EDGE}
    horizontal = {"west", "east"}
    misplaced = []
    wrong_layer = []
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signal_pins:
        boxes = pin.boxes()
        if not boxes:
            misplaced.append(f"{pin.name} unplaced")
            continue
        edge = edge_of(boxes[0], die)
        if edge != sides.get(pin.direction):
            misplaced.append(f"{pin.name} ({pin.direction.lower()}) on {edge}")
        layer = boxes[0][0]
        wanted = "HORIZONTAL" if edge in horizontal else "VERTICAL"
        if direction.get(layer) != wanted or layer_index.get(layer, 99) > layer_index[top_layer]:
            wrong_layer.append(f"{pin.name} on {layer}")
    check.expect(not misplaced, "pin sides", f"{len(signal_pins)} signal pins, inputs {INPUT_EDGE}, outputs {OUTPUT_EDGE}"
                 + (f"; {', '.join(misplaced[:4])}" if misplaced else ""))
    check.expect(not wrong_layer, "pin layers", ", ".join(wrong_layer[:4]))
    supply = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    high = [f"{pin.name} on {layer}" for pin in supply for layer in pin.layers
            if layer_index.get(layer, 99) > layer_index[supply_layer]]
    on_layer = {pin.name: supply_layer in pin.layers for pin in supply}
    check.expect(supply and all(on_layer.values()) and not high, "supply pins",
                 f"{', '.join(sorted(on_layer))} on {supply_layer}" + (f"; above it: {', '.join(high[:4])}" if high else ""))

    # routing layers
    used = set(design.net_layers)
    for found in design.special_layers.values():
        used |= found
    for pin in design.pins.values():
        used |= set(pin.layers)
    above = sorted(layer for layer in used if layer_index.get(layer, 99) > layer_index[top_layer])
    check.expect(not above, "routing layers", f"top {top_layer}" + (f"; used above it: {', '.join(above)}" if above else ""))

    # scan chains
    scan_pins = {"in": "SI", "out": "QN"}
    flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    plain = [name for name, component in design.components.items() if PLAIN_FLOP.match(component.master)]
    check.expect(not plain, "every flop a scan flop", f"{len(plain)} plain, such as {plain[:3]}" if plain else "")
    on_chain = {}
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        start = f"{settings['scan_in_port']}[{chain}]"
        end = f"{settings['scan_out_port']}[{chain}]"
        path, fault = trace_chain(design, start, end, scan_pins)
        check.expect(fault is None, f"chain {chain}", f"{start} to {end}, {len(path)} flops" + (f"; {fault}" if fault else ""))
        lengths.append(len(path))
        for flop in path:
            on_chain.setdefault(flop, []).append(chain)
    twice = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    left_out = sorted(flops - set(on_chain))
    check.expect(not twice and not left_out, "every flop on one chain",
                 f"{len(flops)} scan flops" + (f"; {len(left_out)} on no chain, such as {left_out[:3]}" if left_out else "")
                 + (f"; {len(twice)} on two" if twice else ""))
    check.expect(max(lengths) - min(lengths) <= 1, "balanced chains", " and ".join(str(n) for n in lengths))
    loads = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            loads.setdefault((owner, pin), []).append(net)
    enable = design.pins.get(settings["scan_enable"])
    reached = buffered_loads(design, enable.net, loads) if enable else set()
    unreached = [flop for flop in flops if reached.get((flop, "SE")) != {False}]
    check.expect(enable is not None and not unreached, "scan enable on every flop",
                 f"{len(unreached)} flops off {settings['scan_enable']}" if unreached else settings["scan_enable"])

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} of the checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
