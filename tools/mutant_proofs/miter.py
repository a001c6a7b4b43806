#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gold", required=True)
parser.add_argument("--gate", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
parser.add_argument("--data", action="append", default=[],
                    help="pattern of data registers held once, with a flag for the mutant's copy")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def load(path):
    modules = json.load(open(path))["modules"]
    return modules[args.top], modules


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


gold, gold_modules = load(args.gold)
gate, gate_modules = load(args.gate)
if set(gold["ports"]) != set(gate["ports"]):
    fail("the two designs have different ports")

next_bit = 2
cells = {}
ports = {}
netnames = {}
const = {"0": "0", "1": "1", "x": "0", "z": "0"}


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def add_cell(name, kind, connections, directions, parameters=None):
    cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {},
                   "port_directions": directions, "connections": connections}


def gate2(kind, a, b):
    y = new_bits(1)
    add_cell(f"$miter${len(cells)}", kind, {"A": [a], "B": [b], "Y": y},
             {"A": "input", "B": "input", "Y": "output"})
    return y[0]


def mux(a, b, s):
    y = new_bits(1)
    add_cell(f"$miter${len(cells)}", "$_MUX_", {"A": [a], "B": [b], "S": [s], "Y": y},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    return y[0]


# shared inputs
shared = {}
for name, port in gold["ports"].items():
    if port["direction"] == "input" and name != args.clock:
        bits = new_bits(len(port["bits"]))
        ports[name] = {"direction": "input", "bits": bits}
        shared[name] = bits


def import_design(prefix, module, modules):
    # every net of the copy gets a bit of its own; constants stay constants
    remap = {}

    def bit(b):
        if isinstance(b, str):
            return const[b]
        if b not in remap:
            remap[b] = new_bits(1)[0]
        return remap[b]

    for name, port in module["ports"].items():
        if port["direction"] == "input" and name != args.clock:
            for b, s in zip(port["bits"], shared[name]):
                remap[b] = s

    # the clock is implicit in the miter, so it reads as a constant wherever a box or gate takes it
    remap[module["ports"][args.clock]["bits"][0]] = "0"

    # clock gates become enables of the flops behind them
    gated = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == args.gate_cell:
            clock_in = cell["connections"]["CLK"][0]
            if module["ports"][args.clock]["bits"][0] != clock_in:
                fail(f"{prefix}{cell_name}: clock gate not on {args.clock}")
            gated[cell["connections"]["GCLK"][0]] = (cell["connections"]["ENA"][0], cell["connections"]["SE"][0])
    clock_bit = module["ports"][args.clock]["bits"][0]

    names = {}
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$"):
            continue
        for index, b in enumerate(net["bits"]):
            if not isinstance(b, str):
                names.setdefault(b, f"{net_name}[{index}]")
        netnames[prefix + net_name] = {"bits": [bit(b) for b in net["bits"]], "hide_name": 0, "attributes": {}}

    flops = {}
    boxes = {}
    loads = {}
    drivers = {}
    leaves = {b: ("input", name, index) for name, port in module["ports"].items()
              if port["direction"] == "input" for index, b in enumerate(port["bits"])}
    leaves[clock_bit] = ("const", "0")
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        conn = cell["connections"]
        if kind == args.gate_cell:
            continue
        if kind == "$_DFF_P_":
            q = conn["Q"][0]
            if q not in names:
                fail(f"{prefix}{cell_name}: flop without a named output")
            clock = conn["C"][0]
            d = bit(conn["D"][0])
            load = "1"
            if clock in gated:
                enable, test = gated[clock]
                load = gate2("$_OR_", bit(enable), bit(test))
                d = mux(bit(q), d, load)
            elif clock != clock_bit:
                fail(f"{prefix}{cell_name}: flop on an unknown clock")
            net_name, index = names[q].rsplit("[", 1)
            init = module["netnames"][net_name].get("attributes", {}).get("init")
            if init is not None:
                init = init[len(init) - 1 - int(index[:-1])]
                init = None if init not in "01" else init
            flops[names[q]] = (d, bit(q), init)
            loads[names[q]] = (conn["D"][0], load)
            leaves[q] = ("flop", names[q])
            continue
        if kind.startswith("$_"):
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    drivers[conn[pin][0]] = (kind, [conn[p][0] for p in sorted(conn) if p != pin])
            add_cell(prefix + cell_name, kind, {p: [bit(b) for b in bits] for p, bits in conn.items()},
                     cell["port_directions"])
            continue
        definition = modules.get(kind)
        if definition is None or not definition.get("attributes", {}).get("blackbox"):
            fail(f"{prefix}{cell_name}: cell type {kind} is neither a gate nor a box")
        boxes[cell_name] = (kind, {p: [bit(b) for b in bits] for p, bits in conn.items()},
                            {p: port["direction"] for p, port in definition["ports"].items()})
        for pin, port in definition["ports"].items():
            if port["direction"] == "output":
                leaves.update((b, ("box", cell_name, pin, index)) for index, b in enumerate(conn[pin]))
    outputs = {name: [bit(b) for b in port["bits"]] for name, port in module["ports"].items()
               if port["direction"] == "output"}
    return flops, boxes, outputs, {"loads": loads, "drivers": drivers, "leaves": leaves, "shapes": {}}


# logic of one copy as interned shapes, so that equal numbers mean the same gates on the same leaves
shape_numbers = {}


def shape(design, b):
    shapes = design["shapes"]
    stack = [b]
    while stack:
        top = stack[-1]
        if top in shapes:
            stack.pop()
            continue
        if isinstance(top, str):
            key = ("const", const[top])
        elif top in design["leaves"]:
            key = design["leaves"][top]
        elif top in design["drivers"]:
            kind, inputs = design["drivers"][top]
            waiting = [i for i in inputs if i not in shapes]
            if waiting:
                stack += waiting
                continue
            key = (kind,) + tuple(shapes[i] for i in inputs)
        else:
            fail(f"net {top} has no driver")
        shapes[top] = shape_numbers.setdefault(key, len(shape_numbers))
        stack.pop()
    return shapes[b]


def cone_leaves(design, b):
    seen = set()
    found = set()
    stack = [b]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if isinstance(top, str):
            continue
        if top in design["leaves"]:
            found.add(design["leaves"][top])
        else:
            stack += design["drivers"][top][1]
    return found


gold_flops, gold_boxes, gold_outputs, gold_design = import_design("gold.", gold, gold_modules)
gate_flops, gate_boxes, gate_outputs, gate_design = import_design("gate.", gate, gate_modules)
if set(gold_flops) != set(gate_flops):
    fail("flops without a partner: " + " ".join(sorted(set(gold_flops) ^ set(gate_flops))[:10]))
if set(gold_boxes) != set(gate_boxes):
    fail("boxes without a partner")

# one power-up state for both copies: in the first cycle every flop without a start value reads a
# free input shared by the two copies
first = new_bits(1)[0]
netnames["first_cycle"] = {"bits": [first], "hide_name": 0, "attributes": {"init": "1"}}
add_cell("first_cycle_reg", "$_FF_", {"D": ["0"], "Q": [first]}, {"D": "input", "Q": "output"})
start_bits = []
free_bits = []
data_registers = sorted({name.rsplit("[", 1)[0] for name in gold_flops
                         if any(fnmatch.fnmatchcase(name.rsplit("[", 1)[0], pattern) for pattern in args.data)})
flags = {register: new_bits(1)[0] for register in data_registers}
changes = {register: [] for register in data_registers}
leaf_differences = {}


def leaf_difference(leaf):
    # inputs and box outputs are shared, so only flops can differ
    if leaf[0] != "flop":
        return None
    register = leaf[1].rsplit("[", 1)[0]
    if register in flags:
        return flags[register]
    if leaf not in leaf_differences:
        leaf_differences[leaf] = gate2("$_XOR_", gold_flops[leaf[1]][1], gate_flops[leaf[1]][1])
    return leaf_differences[leaf]


for index, name in enumerate(sorted(gold_flops)):
    gold_d, gold_q, gold_init = gold_flops[name]
    gate_d, gate_q, gate_init = gate_flops[name]
    if gold_init != gate_init:
        fail(f"{name}: start values differ")
    register = name.rsplit("[", 1)[0]
    copies = (("gold", gold_d, gold_q), ("gate", gate_d, gate_q))
    if register in flags:
        if gold_init is not None:
            fail(f"{name}: a data register with a start value")
        copies = copies[:1]

        # The mutant's copy reads the design's value while the register's flag is clear, and a free value
        # while it is set. Its own logic in front of the register is dropped. The flag is set when the
        # two copies load at different edges, or load together while a leaf of the same input logic
        # differs, and it is kept while neither loads.
        free = new_bits(1)[0]
        free_bits.append(free)
        add_cell(f"gate.{name}$data", "$_MUX_", {"A": [gold_q], "B": [free], "S": [flags[register]], "Y": [gate_q]},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        gold_input, gold_load = gold_design["loads"][name]
        gate_input, gate_load = gate_design["loads"][name]
        if shape(gold_design, gold_input) != shape(gate_design, gate_input):
            fail(f"{name}: the input logic of a data register differs between the copies")
        differing = "0"
        for leaf in sorted(cone_leaves(gold_design, gold_input)):
            difference = leaf_difference(leaf)
            if difference is not None:
                differing = difference if differing == "0" else gate2("$_OR_", differing, difference)
        kept = mux(flags[register], differing, gate_load)
        changes[register].append(gate2("$_OR_", gate2("$_XOR_", gold_load, gate_load), kept))
    for tag, d, q in copies:
        stored = new_bits(1)[0]
        add_cell(f"{tag}.{name}$reg", "$_FF_", {"D": [d], "Q": [stored]}, {"D": "input", "Q": "output"})
        if gold_init is None:
            if tag == "gold":
                start = new_bits(1)[0]
                start_bits.append(start)
            y = [q]
            add_cell(f"{tag}.{name}$start", "$_MUX_", {"A": [stored], "B": [start], "S": [first], "Y": y},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"})
        else:
            netnames[f"{tag}.{name}$stored"] = {"bits": [stored], "hide_name": 0, "attributes": {"init": gold_init}}
            add_cell(f"{tag}.{name}$buf", "$_BUF_", {"A": [stored], "Y": [q]}, {"A": "input", "Y": "output"})
ports["start_state"] = {"direction": "input", "bits": start_bits}
if free_bits:
    ports["data_free"] = {"direction": "input", "bits": free_bits}
for register in data_registers:
    changed = changes[register][0]
    for change in changes[register][1:]:
        changed = gate2("$_OR_", changed, change)
    netnames[f"differ.{register}"] = {"bits": [flags[register]], "hide_name": 0, "attributes": {"init": "0"}}
    add_cell(f"differ.{register}$reg", "$_FF_", {"D": [changed], "Q": [flags[register]]},
             {"D": "input", "Q": "output"})
unmatched = [pattern for pattern in args.data
             if not any(fnmatch.fnmatchcase(register, pattern) for register in data_registers)]
if unmatched:
    fail("data patterns that match no register: " + " ".join(unmatched))

# the boxes of both copies share their outputs and must see the same inputs
differences = []
for box_name in sorted(gold_boxes):
    kind, gold_conn, directions = gold_boxes[box_name]
    _, gate_conn, _ = gate_boxes[box_name]
    for pin, direction in directions.items():
        if direction == "output":
            free = new_bits(len(gold_conn[pin]))
            ports[f"box.{box_name}.{pin}"] = {"direction": "input", "bits": free}
            for copy in (gold_conn, gate_conn):
                for b, f in zip(copy[pin], free):
                    add_cell(f"$miter${len(cells)}", "$_BUF_", {"A": [f], "Y": [b]}, {"A": "input", "Y": "output"})
        else:
            differences += [gate2("$_XOR_", a, b) for a, b in zip(gold_conn[pin], gate_conn[pin])]

# compare every output bit in every cycle
for name in sorted(gold_outputs):
    differences += [gate2("$_XOR_", a, b) for a, b in zip(gold_outputs[name], gate_outputs[name])]
trigger = differences[0]
for d in differences[1:]:
    trigger = gate2("$_OR_", trigger, d)
ports["trigger"] = {"direction": "output", "bits": [trigger]}

json.dump({"creator": "miter.py", "modules": {"miter": {"attributes": {"top": "00000000000000000000000000000001"},
           "ports": ports, "cells": cells, "netnames": netnames}}}, open(args.output, "w"))
print(f"miter: {len(gold_flops)} flops in each copy, {len(start_bits)} with a free start value, "
      f"{len(gold_boxes)} boxes, {len(differences)} compared bits, "
      f"{len(free_bits)} data flops in {len(data_registers)} registers held once")
