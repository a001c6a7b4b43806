#!/usr/bin/env python3
"""Functional patch of a routed layout from a new synthesized netlist.

Every endpoint (register D or enable, macro input, output port) of the new netlist is compared with
that of the layout's own synthesized netlist by the structure of its fan-in cone. Buffers count as
wires, drive strength and threshold voltage are ignored, and the inputs of symmetric gates and the like
terms of AND-OR gates are sorted. An endpoint whose cone differs, or that is new, gets the new
netlist's cone. Its gates are written as instances to create, its leaves (register outputs, macro
outputs, ports and constants) are joined to the layout's nets of the same registers, macros and ports,
and the endpoint is moved onto the copy. The old cone's gates are listed for the sweep that follows.
"""

import argparse
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
import netlist  # noqa: E402

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
FLAT = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
GROUPED = re.compile(r"^(A2O1A1|O2A1O1)")


def base_master(master):
    return re.sub(r"x(p?\d+|\d+p\d+)(f)?_ASAP7_75t_\w+$", "", master)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return base_master(master).startswith(("BUF", "HB"))


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def liberty_functions(paths):
    """Output functions of each cell, as Liberty writes them."""
    functions = defaultdict(dict)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)")
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function over bit-parallel words: ! ' & * | + ^, parentheses, 0 and 1."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")

    def __init__(self, text):
        self.tokens = [token for token in self.TOKEN.findall(text)]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            return ("not", [self.parse_not()])
        node = self.parse_atom()
        while self.peek() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.peek()
        self.position += 1
        if token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError("unbalanced parentheses")
            self.position += 1
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind, items = node
        if kind == "pin":
            return values[items]
        if kind == "const":
            return mask if items else 0
        if kind == "not":
            return self.evaluate(values, mask, items[0]) ^ mask
        results = [self.evaluate(values, mask, item) for item in items]
        value = results[0]
        for other in results[1:]:
            if kind == "and":
                value &= other
            elif kind == "or":
                value |= other
            else:
                value ^= other
        return value


class Simulation:
    """Bit-parallel random simulation of cones, with the same random word for each leaf in every design."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.expressions = {}
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1'b1" else 0
        if leaf not in self.leaves:
            self.leaves[leaf] = self.random.getrandbits(self.width)
        return self.leaves[leaf]

    def of(self, design, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            instance_name, pin = design.driver[current]
            instance = design.instances[instance_name]
            inputs = {name: design.resolve(bits[0]) for name, bits in instance.pins.items()
                      if name not in CELL_OUTPUTS and bits}
            missing = [bit for bit in inputs.values() if bit not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            key = (instance.cell, pin)
            if key not in self.expressions:
                text = self.functions.get(instance.cell, {}).get(pin)
                if text is None:
                    raise SystemExit(f"no Liberty function for {instance.cell} pin {pin}")
                self.expressions[key] = Expression(text)
            memo[current] = self.expressions[key].evaluate({name: memo[bit] for name, bit in inputs.items()}, self.mask)
        return memo[net]


def lef_pins(paths):
    """Direction of each macro pin, from LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Design:
    """One flat netlist with drivers and loads of every bit."""

    def __init__(self, path, top, macros):
        modules = netlist.read([path])
        self.module = modules[top]
        self.macros = macros
        alias = {}
        for left, right in self.module.assigns:
            alias[left] = right
        self.alias = alias
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    net = self.resolve(bit)
                    if self.is_output(instance.cell, pin_name):
                        self.driver[net] = (instance.name, pin_name)
                    else:
                        self.loads[net].append((instance.name, pin_name))
        self.inputs = set()
        self.outputs = set()
        for name in self.module.ports:
            for bit in self.module.bits(name):
                if self.module.direction[name] == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs.add(bit)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def is_output(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT" or \
                self.macros[cell].get(pin) == "OUTPUT"
        return pin in CELL_OUTPUTS

    def pin_net(self, instance, pin):
        bits = self.instances[instance].pins.get(pin)
        if not bits:
            return None
        return self.resolve(bits[0])

    def endpoints(self):
        """Endpoint name and its net: register data, clock-gate enables, macro inputs, output ports."""
        found = {}
        for name, instance in self.instances.items():
            if is_register(instance.cell):
                found[f"{name}/D"] = self.pin_net(name, "D")
            elif is_gate(instance.cell):
                found[f"{name}/ENA"] = self.pin_net(name, "ENA")
            elif instance.cell in self.macros:
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(bits):
                        pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                        if not self.is_output(instance.cell, pin_name):
                            found[f"{name}/{pin_name}"] = self.resolve(bit)
        for bit in self.outputs:
            found[f"port:{bit}"] = self.resolve(bit)
        return found

    def leaf(self, net):
        """The leaf that a net stands for, or None if a gate drives it."""
        if net.startswith("1'b"):
            return ("const", net)
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("open", net)
        instance, pin = self.driver[net]
        cell = self.instances[instance].cell
        if is_register(cell) or is_gate(cell) or cell in self.macros:
            return ("cell", instance, pin)
        if is_tie(cell):
            return ("const", "1'b1" if cell.startswith("TIEHI") else "1'b0")
        return None


class Signatures:
    """Structural signature of each net's cone, shared between the two designs."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, design, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                memo[current] = self.intern(leaf)
                stack.pop()
                continue
            instance_name, _ = design.driver[current]
            instance = design.instances[instance_name]
            inputs = {}
            for pin, bits in instance.pins.items():
                if pin in CELL_OUTPUTS:
                    continue
                inputs[pin] = design.resolve(bits[0]) if bits else "open"
            missing = [bit for bit in inputs.values() if bit not in memo and bit != "open"]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            cell = instance.cell
            values = {pin: memo.get(bit, -1) for pin, bit in inputs.items()}
            if is_buffer(cell):
                memo[current] = values["A"]
                continue
            kind = base_master(cell)
            if SYMMETRIC.match(kind):
                shape = tuple(sorted(values.values()))
            elif FLAT.match(kind):
                groups = defaultdict(list)
                for pin, value in values.items():
                    groups[pin[0]].append(value)
                shape = tuple(sorted(tuple(sorted(items)) for items in groups.values()))
            elif GROUPED.match(kind):
                groups = defaultdict(list)
                for pin, value in values.items():
                    groups[pin[0]].append(value)
                shape = tuple((group, tuple(sorted(items))) for group, items in sorted(groups.items()))
            else:
                shape = tuple(sorted(values.items()))
            memo[current] = self.intern((kind, shape))
        return memo[net]


def cone(design, net):
    """Gates of the fan-in cone of a net, down to its leaves."""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.leaf(current) is not None:
            continue
        instance_name, _ = design.driver[current]
        gates.append(instance_name)
        for pin, bits in design.instances[instance_name].pins.items():
            if pin not in CELL_OUTPUTS and bits:
                stack.append(design.resolve(bits[0]))
    return gates


def tcl_name(name):
    """A name as the database keeps it, with the brackets of a flattened name escaped, in Tcl braces."""
    return "{" + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for restructured cones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    macros = lef_pins(args.lef)
    old = Design(args.layout, args.top, macros)
    reference = Design(args.reference, args.top, macros)
    new = Design(args.synth, args.top, macros)
    signatures = Signatures()
    reference_memo, new_memo = {}, {}

    # changed endpoints are found between the two synthesized netlists, since the layout's repair has
    # restructured some cones that the change does not touch
    # An endpoint whose cone was restructured by synthesis but computes the same function on the same
    # leaves in every random pattern is left as it is; sign-off's equivalence check proves the result.
    old_endpoints = old.endpoints()
    reference_endpoints = reference.endpoints()
    new_endpoints = new.endpoints()
    simulation = Simulation(liberty_functions(args.liberty), args.patterns, args.seed)
    new_values, reference_values = {}, {}
    changed, added, restructured = [], [], []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint not in reference_endpoints:
            added.append(endpoint)
            continue
        if net is None or reference_endpoints[endpoint] is None:
            continue
        if signatures.of(new, net, new_memo) != signatures.of(reference, reference_endpoints[endpoint], reference_memo):
            restructured.append(endpoint)
            if simulation.of(new, net, new_values) == simulation.of(reference, reference_endpoints[endpoint], reference_values):
                continue
            if endpoint not in old_endpoints:
                sys.exit(f"changed endpoint {endpoint} is not in the layout")
            changed.append(endpoint)
    removed = sorted(set(reference_endpoints) - set(new_endpoints))

    new_registers = sorted({endpoint.split("/")[0] for endpoint in added if not endpoint.startswith("port:")})
    for name in new_registers:
        cell = new.instances[name].cell
        if not (is_register(cell) or is_gate(cell)):
            sys.exit(f"new instance {name} of {cell} is not a register: only registers and their cones can be added")
    removed_registers = sorted({endpoint.split("/")[0] for endpoint in removed if not endpoint.startswith("port:")})

    # the layout's net for each leaf of the new cones
    def layout_leaf_net(leaf):
        if leaf[0] == "port":
            net = leaf[1]
            while len(old.loads.get(net, [])) == 1:
                instance, _ = old.loads[net][0]
                if not is_buffer(old.instances[instance].cell):
                    break
                net = old.pin_net(instance, "Y")
            return net
        if leaf[0] == "cell":
            _, instance, pin = leaf
            if instance in new_registers:
                return args.prefix + new.pin_net(instance, pin)
            if instance not in old.instances:
                sys.exit(f"leaf {instance}/{pin} is in neither the layout nor the new registers")
            return old.pin_net(instance, pin)
        return None

    commands = []
    created_nets = set()
    created_cells = []
    ties = {}

    def new_net(name):
        if name not in created_nets:
            created_nets.add(name)
            commands.append(f"eco_net {tcl_name(name)}")
        return name

    def mapped(net):
        leaf = new.leaf(net)
        if leaf is None:
            return new_net(args.prefix + net)
        if leaf[0] == "const":
            if leaf[1] not in ties:
                cell = args.prefix + ("tie_high" if leaf[1] == "1'b1" else "tie_low")
                master = "TIEHIx1_ASAP7_75t_R" if leaf[1] == "1'b1" else "TIELOx1_ASAP7_75t_R"
                pin = "H" if leaf[1] == "1'b1" else "L"
                commands.append(f"eco_inst {tcl_name(cell)} {master}")
                created_cells.append(cell)
                ties[leaf[1]] = new_net(cell)
                commands.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(ties[leaf[1]])}")
            return ties[leaf[1]]
        if leaf[0] == "open":
            sys.exit(f"net {net} of the new netlist has no driver")
        layout_net = layout_leaf_net(leaf)
        if leaf[0] == "cell" and leaf[1] in new_registers:
            return new_net(layout_net)
        return layout_net

    # new registers, as scan flops; clock, enable and scan input follow a sibling in the Tcl stage
    siblings = {}
    for name in new_registers:
        instance = new.instances[name]
        match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", instance.cell)
        if not match:
            sys.exit(f"new register {name} is a {instance.cell}, which has no scan twin here")
        commands.append(f"eco_inst {tcl_name(name)} SDFHx{match.group(1)}_{match.group(2)}")
        created_cells.append(name)
        clock = new.pin_net(name, "CLK")
        candidates = [other for other in new.loads.get(clock, [])
                      if other[1] == "CLK" and other[0] in old.instances and other[0] not in new_registers]
        if not candidates:
            sys.exit(f"new register {name}: no existing register shares its clock net {clock}")
        def likeness(other):
            return len(os.path.commonprefix([other[0], name])) + len(os.path.commonprefix([other[0][::-1], name[::-1]]))
        siblings[name] = max(candidates, key=lambda other: (likeness(other), other[0]))[0]

    # copied cones
    gates = []
    for endpoint in changed + added:
        net = new_endpoints[endpoint]
        for gate in cone(new, net):
            if gate not in gates:
                gates.append(gate)
    for gate in gates:
        instance = new.instances[gate]
        cell = args.prefix + gate
        commands.append(f"eco_inst {tcl_name(cell)} {instance.cell}")
        created_cells.append(cell)
    for gate in gates:
        instance = new.instances[gate]
        cell = args.prefix + gate
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            net = new.resolve(bits[0])
            if pin in CELL_OUTPUTS:
                target = new_net(args.prefix + net)
            else:
                target = mapped(net)
            commands.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(target)}")
    for name in new_registers:
        commands.append(f"eco_connect {tcl_name(name)} QN {tcl_name(new_net(args.prefix + new.pin_net(name, 'QN')))}")

    # endpoints onto the copies
    for endpoint in changed + added:
        net = mapped(new_endpoints[endpoint])
        if endpoint.startswith("port:"):
            commands.append(f"eco_port {tcl_name(endpoint[5:])} {tcl_name(net)}")
            continue
        instance, pin = endpoint.split("/", 1)
        if endpoint in changed:
            commands.append(f"eco_disconnect {tcl_name(instance)} {pin}")
        commands.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")

    # the old cones, for the sweep
    sweep = []
    for endpoint in changed:
        for gate in cone(old, old_endpoints[endpoint]):
            if gate not in sweep:
                sweep.append(gate)

    with open(args.tcl, "w") as handle:
        handle.write("# written by flow/eco/cone_patch.py\n")
        handle.write("set eco_new_registers {" + " ".join(tcl_name(name) for name in new_registers) + "}\n")
        handle.write("set eco_siblings {" + " ".join(f"{tcl_name(name)} {tcl_name(siblings[name])}" for name in new_registers) + "}\n")
        handle.write("set eco_removed_registers {" + " ".join(tcl_name(name) for name in removed_registers) + "}\n")
        handle.write("set eco_sweep {" + " ".join(tcl_name(name) for name in sweep) + "}\n")
        handle.write("\n".join(commands) + "\n")
    summary = {
        "changed_endpoints": changed,
        "restructured_unchanged": [endpoint for endpoint in restructured if endpoint not in changed],
        "added_endpoints": added,
        "removed_endpoints": removed,
        "new_registers": new_registers,
        "siblings": siblings,
        "copied_gates": len(gates),
        "created_cells": created_cells,
        "sweep_candidates": sweep,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"endpoints: {len(changed)} changed, {len(added)} added, {len(removed)} removed, "
          f"{len(restructured) - len(changed)} restructured by synthesis with the same function")
    print(f"registers added: {len(new_registers)}, removed: {len(removed_registers)}")
    print(f"gates copied: {len(gates)}, old cone gates to sweep: {len(sweep)}")
    for endpoint in changed:
        print(f"changed {endpoint}")


if __name__ == "__main__":
    main()
