#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module: loads and driver of every net, with assignments resolved."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                if child is not None:
                    bits = child.bits(pin)
                    if len(bits) != len(nets):
                        raise ChainError(f"{instance.name}/{pin}: {len(nets)} bits for {len(bits)}")
                    direction = child.direction.get(pin)
                    names = bits
                else:
                    direction = "output" if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "rd_out") else "input"
                    names = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                for name, net in zip(names, nets):
                    net = self.resolve(net)
                    if direction == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        self.output_ports = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(self.resolve(bit), []).append(bit)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise ChainError(f"assignment loop at {net}")
        return net

    def pin_net(self, instance, pin):
        child = self.modules.get(instance.cell)
        if child is not None:
            bits = child.bits(pin.split("[")[0])
            nets = instance.pins.get(pin.split("[")[0], [])
            return self.resolve(dict(zip(bits, nets))[pin]) if pin in bits else None
        nets = instance.pins.get(pin)
        return self.resolve(nets[0]) if nets else None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.inner = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def clock(self, level, net, path):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        for depth in range(256):
            if net in ("1'b0", "1'b1"):
                raise ChainError(f"{path}: clock tied to a constant")
            if net in level.module.direction and level.module.direction[net] == "input":
                return net
            if re.sub(r"\[\d+\]$", "", net) in level.module.direction and level.driver.get(net) is None:
                return net
            driver = level.driver.get(net)
            if driver is None:
                raise ChainError(f"{path}: clock net {net} has no driver")
            instance, pin = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = level.pin_net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = level.pin_net(instance, "CLK")
            else:
                raise ChainError(f"{path}: clock passes through {instance.cell} {instance.name}")
        raise ChainError(f"{path}: clock trace too deep")

    def successors(self, level, net):
        """Chain elements that a net feeds, through buffers and inverters, with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inverted = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in level.output_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, inverted))
            for instance, pin in level.loads.get(current, []):
                cell = instance.cell
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", instance, pin, inverted))
                elif FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, pin, inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, pin, inverted))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = level.pin_net(instance, "Y")
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found

    def trace(self, module_name, start_port, prefix=""):
        """Walk one chain from a scan input port of a module to its scan output port."""
        level = self.level(module_name)
        result = {"flops": 0, "latches": 0, "inversions": 0, "clocks": set(), "end": None,
                  "names": [], "blocks": []}
        net = level.resolve(start_port)
        inverted = 0
        where = f"{prefix}{start_port}"
        for step in range(1_000_000):
            found = self.successors(level, net)
            if not found:
                raise ChainError(f"chain from {prefix}{start_port} is cut after {where}: it reaches no flop, latch or scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) if item[0] == "port" else item[1].name for item in found)
                raise ChainError(f"chain from {prefix}{start_port} forks after {where} into {names}")
            kind, element, pin, parity = found[0]
            inverted ^= parity
            if kind == "port":
                if not element.startswith("scan_out["):
                    raise ChainError(f"chain from {prefix}{start_port} ends at port {element}")
                result["end"] = element
                result["inversions"] = inverted
                return result
            if kind == "block":
                key = (element.cell, pin)
                if key not in self.inner:
                    self.inner[key] = self.trace(element.cell, pin, prefix=f"{element.name}/")
                inner = self.inner[key]
                result["flops"] += inner["flops"]
                result["latches"] += inner["latches"]
                result["names"] += [f"{element.name}/{name}" for name in inner["names"]]
                result["blocks"].append(f"{element.name}/{pin}")
                inverted ^= inner["inversions"]
                for clock in inner["clocks"]:
                    result["clocks"].add(self.clock(level, level.pin_net(element, clock), f"{element.name}/{clock}"))
                where = f"{element.name}/{inner['end']}"
                net = level.pin_net(element, inner["end"])
                if net is None:
                    raise ChainError(f"chain from {prefix}{start_port} is cut at {where}, which is on no net")
                continue
            result["names"].append(element.name)
            clock = self.clock(level, level.pin_net(element, "CLK"), f"{prefix}{element.name}/CLK")
            result["clocks"].add(clock)
            if kind == "flop":
                result["flops"] += 1
                inverted ^= 1
                net = level.pin_net(element, "QN")
            else:
                result["latches"] += 1
                net = level.pin_net(element, "Q")
            where = f"{prefix}{element.name}"
            if net is None:
                raise ChainError(f"chain from {prefix}{start_port} is cut at {where}, whose output is on no net")
        raise ChainError(f"chain from {prefix}{start_port} has no end")

    def from_scan_enable(self, level, net):
        """Whether a net is the scan_en port, through buffers and pairs of inverters."""
        inverted = 0
        seen = set()
        while net not in seen:
            if net == "scan_en" and not inverted:
                return True
            seen.add(net)
            driver = level.driver.get(net)
            if driver is None or not (BUFFER.match(driver[0].cell) or INVERTER.match(driver[0].cell)):
                return False
            inverted ^= bool(INVERTER.match(driver[0].cell))
            net = level.pin_net(driver[0], "A")
        return False

    def scan_enable(self, module_name, prefix=""):
        """Scan flops whose SE is not on the scan_en port."""
        level = self.level(module_name)
        wrong = []
        for instance in level.module.instances:
            if FLOP.match(instance.cell):
                if not self.from_scan_enable(level, level.pin_net(instance, "SE")):
                    wrong.append(f"{prefix}{instance.name}")
            elif instance.cell in self.modules:
                if not self.from_scan_enable(level, level.pin_net(instance, "scan_en")):
                    wrong.append(f"{prefix}{instance.name}/scan_en")
                wrong += self.scan_enable(instance.cell, f"{prefix}{instance.name}/")
        return wrong

    def count(self, module_name, pattern):
        total = 0
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                total += self.count(instance.cell, pattern)
            elif pattern.match(instance.cell):
                total += 1
        return total


def chain_ports(module, name):
    return sorted((bit for bit in module.bits(name)), key=lambda bit: int(bit.split("[")[1][:-1]) if "[" in bit else 0)


def write_include(folder, top, chains):
    count = len(chains)
    lines = [f"localparam int CHAINS = {count};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain["inversions"]) for chain in chains) + "};",
             "localparam bit RING [CHAINS] = '{" +
             ", ".join("1" if chain["clock"] == "ring_clk" else "0" for chain in chains) + "};"]
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the block under test, with its resets released and every other input low
    driven = {"clk": "clk", "ring_clk": "ring_clk", "scan_en": "scan_en", "scan_in": "scan_in",
              "scan_out": "scan_out", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    connections = []
    for port in top.ports:
        if port in driven:
            connections.append(f"    .{port}({driven[port]})")
        elif top.direction.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, files appended")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    failures = []
    for path in arguments.netlist + arguments.models + [arguments.testbench]:
        if not os.path.isfile(path):
            print(f"scan: missing input {path}")
            print("SCAN FAIL: missing input")
            return 1
    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, ValueError, KeyError) as error:
        print(f"scan: netlist unreadable: {error}")
        print("SCAN FAIL: netlist unreadable")
        return 1
    if arguments.top not in modules:
        print(f"scan: no module {arguments.top}")
        print("SCAN FAIL: netlist unreadable")
        return 1

    tracer = Tracer(modules)
    top = modules[arguments.top]
    chains = []
    for port in chain_ports(top, "scan_in"):
        index = int(port.split("[")[1][:-1])
        try:
            chain = tracer.trace(arguments.top, port)
        except ChainError as error:
            failures.append(str(error))
            print(f"scan: {error}")
            chains.append(None)
            continue
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {chain['end']}")
        if len(chain["clocks"]) != 1:
            failures.append(f"chain {index} mixes clocks {sorted(chain['clocks'])}")
        chain["clock"] = sorted(chain["clocks"])[0] if chain["clocks"] else "none"
        chains.append(chain)
        print(f"FIGURE scan_chain{index}_flops {chain['flops']}")
        print(f"FIGURE scan_chain{index}_lockup_latches {chain['latches']}")
        print(f"FIGURE scan_chain{index}_inverting {chain['inversions']}")
        print(f"scan: chain {index} on {chain['clock']}: {chain['flops']} flops, {chain['latches']} lock-up latches, "
              f"{len(chain['blocks'])} block chains, {'inverting' if chain['inversions'] else 'not inverting'}, "
              f"from {port} to {chain['end']}")

    total = tracer.count(arguments.top, FLOP)
    traced = sum(chain["flops"] for chain in chains if chain)
    names = [name for chain in chains if chain for name in chain["names"]]
    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE scan_flops_on_chains {traced}")
    if len(set(names)) != len(names):
        failures.append("a flop or latch stands on two chains")
    if traced != total and all(chains):
        failures.append(f"{total - traced} scan flops are on no chain")
    plain = tracer.count(arguments.top, re.compile(r"^(DFF|DHL|DLL)")) - sum(chain["latches"] for chain in chains if chain)
    print(f"FIGURE non_scan_storage {plain}")
    if plain:
        failures.append(f"{plain} flops or latches are neither scan flops nor lock-up latches on a chain")
    unenabled = tracer.scan_enable(arguments.top)
    print(f"FIGURE scan_flops_without_scan_en {len(unenabled)}")
    if unenabled:
        print("scan: SE not on scan_en: " + ", ".join(unenabled[:5]) + (" ..." if len(unenabled) > 5 else ""))

    # simulation of the chains that traced
    os.makedirs(arguments.work, exist_ok=True)
    simulated = [chain if chain else {"flops": 0, "inversions": 0, "clock": "clk"} for chain in chains]
    write_include(arguments.work, top, simulated)
    files = [os.path.abspath(path) for path in arguments.models + arguments.netlist + [arguments.testbench]]
    command = shlex.split(arguments.simulator) + [f"+incdir+{os.path.abspath(arguments.work)}",
                                                  f"+seed={arguments.seed}"] + files
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(os.path.join(arguments.work, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                     cwd=arguments.work)
        status = process.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    elapsed = time.time() - start
    print(f"FIGURE scan_simulation_s {elapsed:.1f}")
    with open(log_path, errors="replace") as log:
        text = log.read()
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) shifted (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_one (-?\d+)",
                             text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0 or "SCAN DONE" not in text:
        print("\n".join(text.splitlines()[-15:]))
        failures.append(f"simulation did not complete (status {status}), see {log_path}")
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        if index not in results:
            failures.append(f"chain {index}: no result from the simulation")
            continue
        shifted, compared, mismatches, unknown, first_one = results[index]
        print(f"FIGURE scan_chain{index}_mismatches {mismatches + unknown}")
        print(f"scan: chain {index}: {compared} bits compared over {shifted} shift clocks, {mismatches} wrong, "
              f"{unknown} unknown, walking one out after {first_one} clocks")
        if compared < 2 * chain["flops"] or mismatches or unknown or first_one != chain["flops"]:
            failures.append(f"chain {index}: {mismatches} wrong and {unknown} unknown bits, "
                            f"walking one after {first_one} clocks for {chain['flops']} flops")

    if unenabled:
        failures.append(f"{len(unenabled)} scan flops have SE off scan_en")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    count = sum(1 for chain in chains if chain)
    if failures:
        print(f"SCAN FAIL: {len(failures)} faults in {len(chains)} chains of {arguments.top}")
        return 1
    print(f"SCAN PASS: {count} chains of {arguments.top}, {traced} flops, shifted end to end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
