#!/usr/bin/env python3
"""Checks of the hand-off views, read as an integrator reads them."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Edges of the pins, from the pin table of the specification's floorplan section. The top places its pins
# by interface, and the tile takes every input on its west edge and every output on its east edge.
TOP_EDGES = [
    ("west", ["clk", "rst_n", "ring_clk", "ring_rst_n", "score_*", "ring_in_*", "ring_out_*", "scan_*"]),
    ("south", ["fill_*", "act_in_*"]),
    ("north", ["act_out_*"]),
    ("east", ["res_*"]),
]

RING_PORTS = ["ring_*", "scan_in[[]8]", "scan_out[[]8]"]
CLOCK_PORTS = ["clk", "ring_clk"]


def read_lef(path):
    """Macro name, size and signal pins (name, direction, rectangles) of a one-macro abstract."""
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    macro = None
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and macro is None:
                macro = fields[1]
            elif fields[0] == "SIZE" and macro and size is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "rects": []}
            elif pin is not None and fields[0] == "DIRECTION":
                pin["direction"] = fields[1].lower()
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
            elif pin is not None and fields[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in fields[1:5]))
            elif pin is not None and fields[0] == "END" and len(fields) > 1 and fields[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    return macro, size, pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# pin edges

def pin_edge(rects, size):
    """The one edge that every rectangle of a pin touches, or a reason why there is none."""
    width, height = size
    touched = set()
    for x0, y0, x1, y1 in rects:
        edges = {edge for edge, hit in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                                         ("north", y1 >= height)) if hit}
        if not edges:
            return None, f"shape at ({x0}, {y0}) to ({x1}, {y1}) touches no edge"
        touched |= edges
    if len(touched) != 1:
        return None, f"touches {', '.join(sorted(touched))}"
    return touched.pop(), ""


def expected_edge(level, name, direction):
    if level == "tile":
        return {"input": "west", "output": "east"}.get(direction)
    for edge, patterns in TOP_EDGES:
        if matches(name, patterns):
            return edge
    return None


def check_pins(arguments):
    failures = []
    for entry in arguments.lef:
        level, path = entry.split("=", 1)
        try:
            macro, size, pins = read_lef(path)
        except (OSError, ValueError) as error:
            print(f"pins: missing or unreadable abstract {path}: {error}")
            failures.append(f"{level}: no abstract")
            continue
        counts = {}
        wrong = 0
        for name, pin in sorted(signal_pins(pins).items()):
            want = expected_edge(level, name, pin["direction"])
            if want is None:
                failures.append(f"{macro}: pin {name} ({pin['direction']}) has no edge in the floorplan")
                wrong += 1
                continue
            if not pin["rects"]:
                failures.append(f"{macro}: pin {name} has no shape")
                wrong += 1
                continue
            edge, reason = pin_edge(pin["rects"], size)
            if edge is None:
                failures.append(f"{macro}: pin {name} lies on no single edge: {reason}")
                wrong += 1
            elif edge != want:
                failures.append(f"{macro}: pin {name} is on the {edge} edge, the floorplan puts it {want}")
                wrong += 1
            else:
                counts[edge] = counts.get(edge, 0) + 1
        if not counts:
            failures.append(f"{macro}: no signal pins")
        print(f"pins: {macro} {size[0]} x {size[1]} um, " + ", ".join(f"{edge} {counts.get(edge, 0)}"
              for edge in ("west", "south", "north", "east")) + f", {wrong} misplaced")
    for failure in failures[:40]:
        print(f"pins: FAIL {failure}")
    if len(failures) > 40:
        print(f"pins: FAIL and {len(failures) - 40} more")
    if failures:
        print(f"PINS FAIL: {len(failures)} pins off their edge")
        return 1
    print("PINS PASS: every signal pin on its floorplan edge")
    return 0


# constraints that stand alone

MACHINE_PATH = re.compile(r"(?<![\w.$\]])/(?:opt|work|var|usr|home|tmp|root|mnt|srv|etc)/")


def check_sdc(arguments):
    failures = []
    for path in arguments.sdc:
        if not os.path.isfile(path):
            print(f"sdc: missing input {path}")
            failures.append(f"{path}: missing")
            continue
        commands = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words and not words[0].startswith("#"):
                    commands += 1
                    if words[0] == "source":
                        failures.append(f"{path}:{number}: sources {' '.join(words[1:])}")
                if MACHINE_PATH.search(line):
                    failures.append(f"{path}:{number}: names a path of the machine: {line.strip()[:100]}")
        if not commands:
            failures.append(f"{path}: no constraints")
        print(f"sdc: {os.path.basename(path)}: {commands} commands")
    for failure in failures[:20]:
        print(f"sdc: FAIL {failure}")
    if failures:
        print(f"SDC FAIL: {len(failures)} faults")
        return 1
    print("SDC PASS: every constraint file stands alone")
    return 0


# cells of the GDS

def def_masters(path):
    """Design name and the masters of the components of a DEF."""
    design = None
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[2]] = masters.get(fields[2], 0) + 1
    if design is None or not masters:
        raise ValueError(f"{path}: no design or no components")
    return design, masters


def check_gds(arguments):
    import klayout.db as db

    failures = []
    for entry in arguments.gds:
        level, gds_path, def_path, lef_path = entry.split("=", 3)
        missing = [path for path in (gds_path, def_path, lef_path) if not os.path.isfile(path)]
        if missing:
            for path in missing:
                print(f"gds: missing input {path}")
            failures.append(f"{level}: missing input")
            continue
        macro, _, _ = read_lef(lef_path)
        design, masters = def_masters(def_path)
        layout = db.Layout()
        layout.read(gds_path)
        cells = {layout.cell(index).name: layout.cell(index) for index in range(layout.cells())}
        tops = [cell.name for cell in layout.top_cells()]
        print(f"gds: {os.path.basename(gds_path)}: {len(cells)} cells, top cells {', '.join(tops)}, "
              f"{sum(masters.values())} components of {len(masters)} masters in the DEF")
        if design != macro:
            failures.append(f"{level}: the DEF's design {design} is not the abstract's macro {macro}")
        if tops != [macro]:
            failures.append(f"{level}: top cells {tops}, the abstract names {macro}")
        needed = [macro] + sorted(masters)
        empty_allowed = []
        for name in needed:
            cell = cells.get(name)
            if cell is None:
                failures.append(f"{level}: cell {name} is missing ({masters.get(name, 1)} instances in the DEF)")
            elif cell.is_empty() or (cell.bbox().empty()):
                if matches(name, arguments.allow_empty):
                    empty_allowed.append(name)
                else:
                    failures.append(f"{level}: cell {name} is empty")
        for name in empty_allowed:
            print(f"gds: {level}: {name} is empty, as the kit has no layout of it ({masters.get(name, 0)} instances)")
    for failure in failures:
        print(f"gds: FAIL {failure}")
    if failures:
        print(f"GDS FAIL: {len(failures)} faults")
        return 1
    print("GDS PASS: every cell that the abstracts and DEF files name is in the layout")
    return 0


# boundary timing of the abstract and the timing model

def write_wrapper(pins, macro, path):
    """A module with one instance of the macro, every pin of it on a port of the same name."""
    buses = {}
    for name, pin in signal_pins(pins).items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        bus = buses.setdefault(base, {"direction": pin["direction"], "indices": []})
        if index is not None:
            bus["indices"].append(index)
    lines = [f"module {macro}_wrapper ("]
    lines.append(",\n".join(f"    {base}" for base in sorted(buses)))
    lines.append(");")
    for base, bus in sorted(buses.items()):
        width = f"[{max(bus['indices'])}:{min(bus['indices'])}] " if bus["indices"] else ""
        lines.append(f"    {bus['direction']} {width}{base};")
    lines.append(f"    {macro} u_block (")
    lines.append(",\n".join(f"        .{base}({base})" for base in sorted(buses)))
    lines.append("    );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return f"{macro}_wrapper"


def port_clock(name):
    return "ring_clk" if matches(name, RING_PORTS) else "clk"


def read_session(path):
    ports = {}
    paths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "PORT":
                late, early = (float(value) for value in fields[3:5])
                ports[fields[1]] = (fields[2], None if abs(late) > 1e20 else late, None if abs(early) > 1e20 else early)
            elif fields[0] == "PATH":
                paths[(fields[1], fields[2])] = fields[3:]
    return ports, paths


def check_timing(arguments):
    tool = shlex.split(arguments.tool)
    model = dict(entry.split("=", 1) for entry in arguments.model)
    liberty = {corner: value.split() for corner, value in (entry.split("=", 1) for entry in arguments.liberty)}
    spef = dict(entry.split("=", 1) for entry in arguments.spef)
    corners = list(model)
    inputs = [arguments.lef, arguments.netlist] + arguments.tech_lef + list(model.values()) + list(spef.values()) \
        + [path for files in liberty.values() for path in files]
    missing = [path for path in inputs if not os.path.isfile(path)]
    missing += [f"{corner}: no routed libraries or parasitics" for corner in corners
                if corner not in liberty or corner not in spef]
    if missing:
        for path in missing:
            print(f"timing: missing input {path}")
        print("TIMING FAIL: missing input")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    macro, _, pins = read_lef(arguments.lef)
    wrapper = write_wrapper(pins, macro, os.path.join(arguments.work, "wrapper.v"))
    port_list = os.path.join(arguments.work, "ports.txt")
    with open(port_list, "w") as handle:
        for name, pin in sorted(signal_pins(pins).items()):
            if name not in CLOCK_PORTS:
                handle.write(f"{{{name}}} {pin['direction']} {port_clock(name)}\n")

    failures = []
    for corner in corners:
        results = {}
        for side in ("routed", "model"):
            stem = os.path.join(arguments.work, f"{side}_{corner}")
            environment = {"VIEWS_SIDE": side, "VIEWS_PORTS": port_list, "VIEWS_OUT": stem + ".ports",
                           "VIEWS_PATHS": " ".join(arguments.path)}
            if side == "routed":
                environment.update({"VIEWS_LIBERTY": " ".join(liberty[corner]), "VIEWS_LEFS": "",
                                    "VIEWS_NETLISTS": arguments.netlist, "VIEWS_TOP": macro,
                                    "VIEWS_SPEF": spef[corner]})
            else:
                environment.update({"VIEWS_LIBERTY": model[corner],
                                    "VIEWS_LEFS": " ".join(arguments.tech_lef + [arguments.lef]),
                                    "VIEWS_NETLISTS": os.path.join(arguments.work, "wrapper.v"),
                                    "VIEWS_TOP": wrapper, "VIEWS_SPEF": ""})
            for stale in (stem + ".ports", stem + ".ports.rpt"):
                if os.path.exists(stale):
                    os.remove(stale)
            start = time.time()
            with open(stem + ".log", "w") as log:
                try:
                    status = subprocess.run(tool + [os.path.join(HERE, "views_timing.tcl")],
                                            env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=arguments.timeout).returncode
                except subprocess.TimeoutExpired:
                    status = "time-out"
            print(f"timing: {macro} {side} session at {corner}, {time.time() - start:.0f} s")
            if status != 0 or not os.path.isfile(stem + ".ports"):
                with open(stem + ".log", errors="replace") as log:
                    print("\n".join(log.read().splitlines()[-8:]))
                failures.append(f"{side} session at {corner} failed (status {status}), see {stem}.log")
                continue
            results[side] = read_session(stem + ".ports")
        if len(results) != 2:
            continue

        routed_ports, routed_paths = results["routed"]
        model_ports, model_paths = results["model"]
        table = []
        worst = {}
        compared = 0
        for name, (direction, routed_late, routed_early) in sorted(routed_ports.items()):
            if name not in model_ports:
                failures.append(f"{macro} {corner}: port {name} is not in the model session")
                continue
            _, model_late, model_early = model_ports[name]
            for check, routed_value, model_value in (("setup", routed_late, model_late),
                                                     ("hold", routed_early, model_early)):
                if routed_value is None and model_value is None:
                    continue
                if routed_value is None or model_value is None:
                    failures.append(f"{macro} {corner}: {check} at {name} is timed on one side only "
                                    f"(routed {routed_value}, model {model_value})")
                    continue
                difference = model_value - routed_value
                compared += 1
                table.append(f"{name} {direction} {check} {routed_value:.1f} {model_value:.1f} {difference:+.1f}")
                key = (direction, check)
                if key not in worst or abs(difference) > abs(worst[key][1]):
                    worst[key] = (name, difference, routed_value, model_value)
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{macro} {corner}: {check} at {name} differs by {difference:+.1f} ps "
                                    f"(routed {routed_value:.1f}, model {model_value:.1f})")
        with open(os.path.join(arguments.work, f"compare_{corner}.txt"), "w") as handle:
            handle.write("port direction check routed_ps model_ps difference_ps\n" + "\n".join(table) + "\n")
        if not compared:
            failures.append(f"{macro} {corner}: no boundary path timed")
        print(f"timing: {macro} {corner}: {compared} port checks compared")
        for name in arguments.path:
            for delay, check in (("max", "setup"), ("min", "hold")):
                routed = routed_paths.get((name, delay))
                modelled = model_paths.get((name, delay))
                if not routed or not modelled or routed[0] == "none" or modelled[0] == "none":
                    failures.append(f"{macro} {corner}: no {check} path at {name}")
                    continue
                difference = float(modelled[0]) - float(routed[0])
                print(f"timing: {macro} {corner} {check} {name}: routed {float(routed[0]):.1f} ps ({routed[1]} to {routed[2]}), "
                      f"model {float(modelled[0]):.1f} ps, difference {difference:+.1f} ps")
        for (direction, check), (name, difference, routed_value, model_value) in sorted(worst.items()):
            print(f"FIGURE views_{macro}_{corner}_{direction}_{check}_worst_difference_ps {difference:+.1f} at {name} "
                  f"(routed {routed_value:.1f}, model {model_value:.1f})")

    for failure in failures[:40]:
        print(f"timing: FAIL {failure}")
    if len(failures) > 40:
        print(f"timing: FAIL and {len(failures) - 40} more")
    if failures:
        print(f"TIMING FAIL: {macro}, {len(failures)} misses, tolerance {arguments.tolerance:.1f} ps")
        return 1
    print(f"TIMING PASS: {macro} model within {arguments.tolerance:.1f} ps of the routed layout at {', '.join(corners)}")
    return 0


# one release's views against another's

REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def sdc_commands(path):
    """Commands of a written SDC, comments and blank lines left out; the register that a port budget
    counts from, which the flow picks near the tree's mean arrival, is named REF."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not pending and (not line or line.startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(REFERENCE_PIN.sub("-reference_pin REF", pending + line))
            pending = ""
    if pending:
        commands.append(REFERENCE_PIN.sub("-reference_pin REF", pending))
    return commands


def period_commands(commands, old, new):
    """The old release's commands with clk's period, and the bounds of one period, set to the new period."""
    old_text, new_text = f"{old:.4f}", f"{new:.4f}"
    mapped, count = [], 0
    for command in commands:
        changed = command
        if command.startswith("create_clock -name clk "):
            changed = command.replace(f"-period {old_text} ", f"-period {new_text} ")
        elif command.startswith("set_max_delay ") and command.endswith(f" {old_text}"):
            changed = command[: -len(old_text)] + new_text
        count += changed != command
        mapped.append(changed)
    return mapped, count


def check_same(arguments):
    failures = []
    period = None
    if arguments.period:
        old, new = (float(value) for value in arguments.period.split("=", 1))
        period = (old, new)
    for entry in arguments.lef:
        level, new, old = entry.split("=", 2)
        try:
            new_macro, new_size, new_pins = read_lef(new)
            old_macro, old_size, old_pins = read_lef(old)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: missing or unreadable abstract: {error}")
            continue
        if (new_macro, new_size) != (old_macro, old_size):
            failures.append(f"{level}: macro {new_macro} {new_size} against {old_macro} {old_size}")
        for name in sorted(set(new_pins) | set(old_pins)):
            a, b = new_pins.get(name), old_pins.get(name)
            if a is None or b is None:
                failures.append(f"{level}: pin {name} only in the {'old' if a is None else 'new'} abstract")
            elif (a["direction"], a["use"], sorted(a["rects"])) != (b["direction"], b["use"], sorted(b["rects"])):
                failures.append(f"{level}: pin {name} differs in direction, use or shapes")
        print(f"same: {level} abstract {new_macro} {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins "
              f"against {len(old_pins)}")
    for entry in arguments.sdc:
        label, new, old = entry.split("=", 2)
        try:
            new_commands, old_commands = sdc_commands(new), sdc_commands(old)
        except OSError as error:
            failures.append(f"{label}: missing constraints: {error}")
            continue
        mapped = 0
        if period:
            old_commands, mapped = period_commands(old_commands, *period)
        if not new_commands:
            failures.append(f"{label}: no constraints in {new}")
        references = sum("-reference_pin REF" in command for command in new_commands)
        if sorted(new_commands) != sorted(old_commands):
            only_new = sorted(set(new_commands) - set(old_commands))
            only_old = sorted(set(old_commands) - set(new_commands))
            failures.append(f"{label}: {len(only_new)} commands only in the new, {len(only_old)} only in the old"
                            + (f"; first new: {only_new[0][:120]}" if only_new else "")
                            + (f"; first old: {only_old[0][:120]}" if only_old else ""))
        print(f"same: {label} constraints, {len(new_commands)} commands against {len(old_commands)}, "
              f"{references} with a reference register"
              + (f", {mapped} of the old at the new period" if period else ""))
    for failure in failures[:20]:
        print(f"same: FAIL {failure}")
    if failures:
        print(f"SAME FAIL: {len(failures)} differences")
        return 1
    print("SAME PASS: abstracts and constraints equal those of the other build")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="every signal pin of each abstract on its floorplan edge")
    pins.add_argument("--lef", action="append", required=True, help="LEVEL=FILE, LEVEL tile or top")

    sdc = commands.add_parser("sdc", help="each SDC sources no file and names no path of the machine")
    sdc.add_argument("sdc", nargs="+")

    gds = commands.add_parser("gds", help="every cell that the DEF and abstract name is in the GDS")
    gds.add_argument("--gds", action="append", required=True, help="LEVEL=GDS=DEF=LEF")
    gds.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that have no layout")

    same = commands.add_parser("same", help="abstracts and written constraints equal another build's")
    same.add_argument("--lef", action="append", default=[], help="LEVEL=NEW=OLD")
    same.add_argument("--sdc", action="append", default=[], help="LABEL=NEW=OLD")
    same.add_argument("--period", help="OLD=NEW in ps: the old constraints are read with clk at the new period")

    timing = commands.add_parser("timing", help="boundary timing of the abstract and model against the layout")
    timing.add_argument("--tool", required=True, help="timer command that runs a Tcl script")
    timing.add_argument("--lef", required=True, help="abstract of the level")
    timing.add_argument("--tech-lef", action="append", default=[])
    timing.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY of the level")
    timing.add_argument("--netlist", required=True, help="routed netlist of the level")
    timing.add_argument("--liberty", action="append", required=True, help="CORNER=FILES under the routed netlist")
    timing.add_argument("--spef", action="append", required=True, help="CORNER=FILE of the routed level")
    timing.add_argument("--path", action="append", default=[], help="port whose worst paths are printed")
    timing.add_argument("--tolerance", type=float, required=True, help="ps")
    timing.add_argument("--work", required=True)
    timing.add_argument("--timeout", type=int, default=1200)

    arguments = parser.parse_args()
    return {"pins": check_pins, "sdc": check_sdc, "same": check_same, "gds": check_gds, "timing": check_timing}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
