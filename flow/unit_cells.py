#!/usr/bin/env python3
"""Cells of the synthesized attn_tile netlist counted by the unit that they belong to."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import unit_of  # noqa: E402

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Z0-9]+)\((.*)\),?$")
CELL_END = re.compile(r"^\s*\);$")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;$")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# registers and gates that the picture's units leave out or that get a row of their own
TABLE_REGISTERS = [
    ("interpolation table", "exponent unit", re.compile(r"^u_exponent\.(base_q|step_q)\[")),
    ("seed table", "reciprocal", re.compile(r"^u_reciprocal\.seed_q\[")),
]
RESULT_REGISTERS = re.compile(r"^u_normalizer\.(res_data|res_valid)\b")
GATES = [
    ("input registers", re.compile(r"^u_input_gate\.")),
    ("value delay", re.compile(r"^value_gate\[")),
]
PORTS = [
    ("result register", re.compile(r"^res_")),
    ("rest", re.compile(r"^scan_out\b")),
]
LANE_PARTS = [
    ("product", re.compile(r"\.product_q\[")),
    ("update", re.compile(r"\.accumulator\[")),
    ("copies", re.compile(r"\.(shift_q\[|clear_q\b)")),
    ("gates", re.compile(r"_gate\.")),
]

ROWS = [
    ("lanes", "16 lanes, each with its product, rescale shift, clear and add, and accumulator"),
    ("row sum", "the same update for the row sum"),
    ("exponent unit", "running maximum, distances, clamp, interpolation, weight shift, four weight copies"),
    ("interpolation table", "the exponent unit's table, up to its lookup registers"),
    ("value delay", "four value stages that keep the value word in step with the weight"),
    ("snapshot bank", "held accumulators and row sum"),
    ("reciprocal", "leading one, normalization and Newton step"),
    ("seed table", "the reciprocal's 64-entry table, up to its lookup register"),
    ("normalizer", "select, magnitude, product with the reciprocal, alignment and rounding"),
    ("input registers", "score, row flags, value word, reset and the valid pipeline"),
    ("result register", "res_data and res_valid with their output inverters"),
    ("clock gates", "the clock gates of every unit, lanes included"),
    ("rest", "two tie cells that feed constant register bits of several units, and the buffers of the two "
             "scan outputs, which are tied low until the chains are stitched"),
]


def read_netlist(path):
    cells = {}
    outputs = {}
    name = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if name is None:
                match = CELL.match(line)
                if match:
                    name = match.group(2).lstrip("\\")
                    if name in cells:
                        sys.exit(f"{path}:{number}: cell {name} twice")
                    cells[name] = (match.group(1), {})
                elif "_ASAP7_75t_" in line:
                    sys.exit(f"{path}:{number}: unparsed cell line: {line.strip()}")
                elif line.lstrip().startswith("output"):
                    port = OUTPUT.match(line)
                    if not port:
                        sys.exit(f"{path}:{number}: unparsed port: {line.strip()}")
                    high, low, base = port.groups()
                    bits = [base] if high is None else [f"{base}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    outputs.update({bit: base for bit in bits})
                continue
            if CELL_END.match(line):
                if not cells[name][1]:
                    sys.exit(f"{path}:{number}: cell {name} has no connections")
                name = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed connection of {name}: {line.strip()}")
            cells[name][1][match.group(1)] = match.group(2).strip()
    if name is not None:
        sys.exit(f"{path}: cell {name} is not closed")
    return {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}, outputs


def endpoint_of(name):
    """Unit, lane index and lane part of a register or clock gate, as seen by the logic that feeds it."""
    unit = unit_of(name)
    if unit is None:
        gate = next((gate_unit for gate_unit, pattern in GATES if pattern.match(name)), None)
        if gate is None:
            sys.exit(f"register {name} belongs to no unit")
        return (gate, 0, "")
    if unit[0] == "lane":
        part = next((part for part, pattern in LANE_PARTS if pattern.search(name)), None)
        if part is None:
            sys.exit(f"lane register {name} is in no part of the lane")
        return ("lane", unit[1], part)
    table = next((table for table, _, pattern in TABLE_REGISTERS if pattern.match(name)), None)
    return (table or unit[0], 0, "")


def attribute(cells, outputs):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        if not any(pin in OUTPUT_PINS for pin in pins):
            sys.exit(f"cell {name} ({master}) has no output pin that the script knows")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    sequential = {name for name, (master, _) in cells.items() if master.startswith(("DFF", "ICG"))}
    endpoints = {name: endpoint_of(name) for name in sequential}
    ports = {}
    for net, base in outputs.items():
        unit = next((unit for unit, pattern in PORTS if pattern.match(base)), None)
        if unit is None:
            sys.exit(f"output {net} belongs to no unit")
        ports[net] = (unit, 0, "")

    # endpoints reached forward through the logic, and registers reached backward
    forward = {}
    backward = {}

    def reached_forward(name):
        if name not in forward:
            found = set()
            for pin, net in cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                if net in ports:
                    found.add(ports[net])
                for load in loads.get(net, []):
                    found |= {endpoints[load]} if load in sequential else reached_forward(load)
            forward[name] = found
        return forward[name]

    def reached_backward(name):
        if name not in backward:
            found = set()
            for pin, net in cells[name][1].items():
                driver = drivers.get(net)
                if pin in OUTPUT_PINS or driver is None:
                    continue
                found |= {endpoints[driver]} if driver in sequential else reached_backward(driver)
            backward[name] = found
        return backward[name]

    sys.setrecursionlimit(100000)
    units = {}
    for name in cells:
        if name in sequential:
            continue
        # a cell that feeds one unit belongs to it, and a cell between units, such as the buffer of a
        # broadcast register, to the unit that drives it
        fed = {endpoint[:2] for endpoint in reached_forward(name)}
        if len(fed) != 1:
            fed = {endpoint[:2] for endpoint in reached_backward(name)}
        if len(fed) != 1:
            units[name] = ("rest", 0, "")
            continue
        unit = next(iter(fed))
        parts = {endpoint[2] for endpoint in reached_forward(name) | reached_backward(name) if endpoint[:2] == unit}
        if unit[0] == "lane":
            forward_parts = {endpoint[2] for endpoint in reached_forward(name) if endpoint[:2] == unit}
            parts = forward_parts or parts
            if len(parts) != 1 or parts == {"gates"}:
                sys.exit(f"cell {name} of lane {unit[1]} is in no single part of it: {sorted(parts)}")
            part = next(iter(parts))
        else:
            part = ""
        units[name] = unit + (part,)

    # the registers of a table stay with their unit, and the rounding stays with the normalizer although
    # it feeds the result register alone
    owner = {table: unit for table, unit, _ in TABLE_REGISTERS}
    for name in sequential:
        unit = endpoints[name]
        if unit[0] in owner:
            unit = (owner[unit[0]], 0, "")
        if RESULT_REGISTERS.match(name):
            unit = ("result register", 0, "")
        if cells[name][0].startswith("ICG"):
            unit = ("clock gates", 0, "")
        units[name] = unit
    return units


def list_table(rows, header, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, help="cell count of the netlist from the cell report")
    parser.add_argument("--rest-max", type=float, default=1.0, help="largest share of the rest, in percent")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    cells, outputs = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")
    units = attribute(cells, outputs)

    flops = Counter()
    others = Counter()
    lanes = defaultdict(Counter)
    for name, (unit, index, part) in units.items():
        is_flop = cells[name][0].startswith("DFF")
        if unit == "lane":
            lanes[index][part] += 1
            unit = "lanes"
        (flops if is_flop else others)[unit] += 1
    unknown = (set(flops) | set(others)) - {unit for unit, _ in ROWS}
    if unknown or set(lanes) - set(range(16)):
        sys.exit(f"cells in units without a row: {sorted(unknown)} {sorted(set(lanes) - set(range(16)))}")

    failures = []
    total = sum(flops.values()) + sum(others.values())
    if total != len(cells):
        failures.append(f"the units add up to {total} cells, the netlist has {len(cells)}")
    if args.expect is not None and len(cells) != args.expect:
        failures.append(f"the netlist has {len(cells)} cells, the cell report {args.expect}")
    lane_total = sum(sum(lane.values()) for lane in lanes.values())
    if lane_total != flops["lanes"] + others["lanes"]:
        failures.append(f"the lanes add up to {lane_total} cells, their row to {flops['lanes'] + others['lanes']}")
    rest = flops["rest"] + others["rest"]
    if 100.0 * rest / len(cells) > args.rest_max:
        failures.append(f"{rest} cells belong to no unit, over {args.rest_max}% of the netlist")

    rows = []
    for unit, content in ROWS:
        count = flops[unit] + others[unit]
        share = f"{100.0 * count / len(cells):.1f}%"
        rows.append([unit, f"{flops[unit]:,}", f"{others[unit]:,}", f"{count:,}", share, content])
    rows.append(["total", f"{sum(flops.values()):,}", f"{sum(others.values()):,}", f"{total:,}", "100.0%", ""])
    parts = [part for part, _ in LANE_PARTS if part != "gates"]
    lane_rows = [[str(index)] + [f"{lanes[index][part]:,}" for part in parts] + [f"{sum(lanes[index].values()):,}"]
                 for index in range(16)]
    lane_rows.append(["total"] + [f"{sum(lanes[index][part] for index in range(16)):,}" for part in parts]
                     + [f"{lane_total:,}"])

    text = "\n\n".join([
        f"Written by flow/unit_cells.py from {os.path.basename(args.netlist)}, {len(cells):,} cells.",
        list_table(rows, ["unit", "flops", "other cells", "cells", "share", "content"], [18, 8, 8, 8, 8, 50]),
        list_table(lane_rows, ["lane", "product", "update", "dc and clear copies", "cells"], [16, 21, 21, 21, 21]),
    ]) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
