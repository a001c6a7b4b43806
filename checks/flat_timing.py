#!/usr/bin/env python3
"""Flat timing of the top with every block instance as its own netlist and parasitics."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def corner_map(entries, what):
    found = {}
    for entry in entries:
        if "=" not in entry:
            sys.exit(f"flat: {what} '{entry}' is not CORNER=VALUE")
        corner, value = entry.split("=", 1)
        found[corner] = value
    return found


def read_exception(line, exceptions, listed):
    """An EXCEPTION line of a timing session, or the EXCEPTIONS count that ends a list."""
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "EXCEPTION" and len(fields) == 9:
        _, label, command, options, start, through, end, matched, reached = fields
        exceptions[(label, command, options, start, through, end)] = (int(matched), reached)
    elif line.startswith("EXCEPTIONS "):
        words = line.split()
        listed[" ".join(words[1:-1])] = int(words[-1])
    else:
        raise ValueError(f"unreadable exception line: {line.strip()}")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def loop_table_rst(loops, not_found, corners, exceptions, labels, source, mode):
    """The slack of every loop of every block instance, setup at the first corner and hold at the last,
    and every timing exception with the loop registers among its end points."""
    late_corner, early_corner = corners[0], corners[-1]
    rows = []
    for name, loop in sorted(set(loops) | set(not_found)):
        late = loops.get((name, loop), {}).get(late_corner)
        early = loops.get((name, loop), {}).get(early_corner)
        row = [name, loop]
        for value, index, ends in ((late, 0, slice(0, 2)), (early, 1, slice(2, 4))):
            if value is None:
                row += ["not found" if (name, loop) in not_found else "not timed", "-", "-"]
            else:
                start, end = value[2][ends] if len(value[2]) >= 4 else ("-", "-")
                row += [f"{value[index]:+.1f}", start.split("/", 1)[-1], end.split("/", 1)[-1]]
        rows.append(row)
    text = [f"Accumulator loop slack in ps, {mode} mode, flat timing ({source}). Setup is taken at {late_corner} "
            f"and hold at {early_corner}; start and end are registers inside each instance.", ""]
    text.append(rst_table(["instance", "loop", f"setup {late_corner}", "start", "end", f"hold {early_corner}", "start",
                           "end"], rows))
    text.append("")
    text.append("Timing exceptions of both levels as the timer matched them, with the number of accumulator loop "
                "registers among their end points and the first path that the timer found from them into one.")
    text.append("")
    rows = []
    for (label, command, options, start, through, end), (matched, reached) in sorted(exceptions.items()):
        rows.append([label, f"{command} {options}".strip(), start, through, end, matched, reached])
    for label in labels:
        if not any(row[0] == label for row in rows):
            rows.append([label, "none", "-", "-", "-", 0, "-"])
    text.append(rst_table(["level and mode", "exception", "from", "through", "to", "loop ends", "path into loop"],
                          sorted(rows, key=lambda row: row[0])))
    return "\n".join(text)


def run(command, environment, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the block's")
    parser.add_argument("--blocks", required=True, help="pattern of the block instances")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILES, macros' views included")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE of the extracted top")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE of the extracted block")
    parser.add_argument("--top-estimate", nargs=2, metavar=("DB", "SETTINGS"),
                        help="estimate the top's parasitics from its placed database where no SPEF is given")
    parser.add_argument("--block-estimate", nargs=2, metavar=("DB", "SETTINGS"),
                        help="estimate the block's parasitics from its placed database where no SPEF is given")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--loop", nargs=3, action="append", required=True, metavar=("NAME", "FROM", "TO"),
                        help="one loop of the block: its registers and those of them where it ends, as patterns "
                             "of names inside an instance")
    parser.add_argument("--loop-mode", default="func")
    parser.add_argument("--block-top", help="module of the block instances")
    parser.add_argument("--block-sdc", action="append", default=[],
                        help="MODE=FILE of the block's own constraints, whose exceptions are traced to the loop")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    tool = shlex.split(arguments.tool)
    liberty = {corner: value.split() for corner, value in corner_map(arguments.liberty, "liberty").items()}
    sdc = corner_map(arguments.sdc, "constraints")
    block_sdc = corner_map(arguments.block_sdc, "block constraints")
    top_spef = corner_map(arguments.top_spef, "top parasitics")
    block_spef = corner_map(arguments.block_spef, "block parasitics")
    corners = list(liberty)
    os.makedirs(arguments.work, exist_ok=True)
    loop_names = [name for name, _, _ in arguments.loop]
    if len(set(loop_names)) != len(loop_names) or not all(re.fullmatch(r"\w+", name) for name in loop_names):
        sys.exit(f"flat: loop names {' '.join(loop_names)} must be distinct words")
    loop_patterns = "\n".join("\t".join(loop) for loop in arguments.loop)

    if block_sdc and not arguments.block_top:
        sys.exit("flat: --block-sdc needs --block-top")
    missing = [path for path in arguments.netlist + list(sdc.values()) + list(block_sdc.values()) + [p for files in liberty.values() for p in files]
               + list(top_spef.values()) + list(block_spef.values()) if not os.path.isfile(path)]
    sources = {}
    for name, spef, estimate in (("top", top_spef, arguments.top_estimate),
                                 ("block", block_spef, arguments.block_estimate)):
        if spef:
            sources[name] = "extracted"
            missing += [f"{name} parasitics of the {corner} corner" for corner in corners if corner not in spef]
        elif estimate:
            sources[name] = "estimated"
            missing += [path for path in estimate if not os.path.isfile(path)]
        else:
            missing.append(f"{name} parasitics: neither SPEF files nor a placed database")
    if missing:
        for path in missing:
            print(f"flat: missing input {path}")
        print("FLAT FAIL: missing input")
        return 1

    # estimates from a placed layout serve every corner
    for name, spef, estimate in (("top", top_spef, arguments.top_estimate),
                                 ("block", block_spef, arguments.block_estimate)):
        if sources[name] != "estimated":
            continue
        database, settings = estimate
        path = os.path.join(arguments.work, f"{name}_estimate.spef")
        environment = {"CHECK_SETTINGS": os.path.abspath(settings), "CHECK_DB": os.path.abspath(database),
                       "CHECK_LIBERTY": " ".join(liberty[corners[0]]), "CHECK_PLATFORM_DIR": arguments.platform,
                       "CHECK_SPEF": path}
        if os.path.exists(path):
            os.remove(path)
        status, elapsed = run(tool + [os.path.join(HERE, "estimate_spef.tcl")], environment,
                              os.path.join(arguments.work, f"{name}_estimate.log"), arguments.timeout)
        if status != 0 or not os.path.isfile(path):
            print(f"flat: estimating the {name}'s parasitics failed (status {status})")
            print("FLAT FAIL: no parasitics")
            return 1
        for corner in corners:
            spef[corner] = path
    routed = all(source == "extracted" for source in sources.values())
    source = ", ".join(f"{name} {kind}" for name, kind in sources.items())
    source = f"parasitics: {source}; clocks {'propagated' if routed else 'ideal'}"
    print(f"flat: {source}")
    if not routed:
        print("flat: not sign-off data: a placed level's wires are estimated from the placement and it has no clock tree, "
              "so every clock is ideal, a routed block's tree included")

    failures = []
    figures = {}
    loops = {}
    not_found = {}
    exceptions = {}
    listed = {}
    for mode in sdc:
        for corner in corners:
            stem = os.path.join(arguments.work, f"{mode}_{corner}")
            environment = {"FLAT_LIBERTY": " ".join(liberty[corner]), "FLAT_NETLISTS": " ".join(arguments.netlist),
                           "FLAT_TOP": arguments.top, "FLAT_ROUTED": "1" if routed else "0", "FLAT_SDC": sdc[mode],
                           "FLAT_TOP_SPEF": top_spef[corner], "FLAT_BLOCKS": arguments.blocks,
                           "FLAT_BLOCK_SPEF": block_spef[corner], "FLAT_OUT": stem + ".figures", "FLAT_MODE": mode,
                           "FLAT_CORNER": corner, "FLAT_REPORTS": stem}
            environment["FLAT_LOOPS"] = loop_patterns
            if mode == arguments.loop_mode:
                environment["FLAT_LOOP_SLACK"] = "1"
            if os.path.exists(stem + ".figures"):
                os.remove(stem + ".figures")
            status, elapsed = run(tool + [os.path.join(HERE, "flat_timing.tcl")], environment, stem + ".log",
                                  arguments.timeout)
            print(f"FIGURE flat_{mode}_{corner}_session_s {elapsed:.0f}")
            if status != 0 or not os.path.isfile(stem + ".figures"):
                with open(stem + ".log", errors="replace") as log:
                    print("\n".join(log.read().splitlines()[-10:]))
                failures.append(f"{mode} at {corner}: the timing session failed (status {status}), see {stem}.log")
                continue
            with open(stem + ".figures") as handle:
                for line in handle:
                    fields = line.split()
                    if fields[0] == "FIGURE":
                        figures[fields[1]] = float(fields[2])
                        print(line.rstrip())
                    elif fields[0] == "LOOP":
                        loops.setdefault((fields[1], fields[2]), {})[corner] = (float(fields[5]), float(fields[6]),
                                                                               fields[7:11])
                    elif fields[0] == "NOLOOP":
                        not_found.setdefault((fields[1], fields[2]), " ".join(fields[3:]))
                    elif fields[0].startswith("EXCEPTION"):
                        read_exception(line, exceptions, listed)
            for key, label in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
                value = figures.get(f"flat_{mode}_{corner}_{key}")
                if value is None:
                    failures.append(f"{mode} at {corner}: no {label} figure")
                elif value < 0:
                    failures.append(f"{mode} at {corner}: {label} misses by {-value:.1f} ps")
            loaded = figures.get(f"flat_{mode}_{corner}_unannotated_loaded_drivers")
            if loaded is None:
                failures.append(f"{mode} at {corner}: no parasitic annotation figure")
            elif loaded > 0:
                failures.append(f"{mode} at {corner}: {loaded:.0f} loaded drivers without parasitics, "
                                f"see {stem}.annotation.rpt")
            if figures.get(f"flat_{mode}_{corner}_unconstrained_endpoints", 0) > 0:
                failures.append(f"{mode} at {corner}: unconstrained endpoints, see {stem}.check_setup.rpt")

    # the block's own constraints, traced to the loop registers of the block alone
    for mode, path in block_sdc.items():
        stem = os.path.join(arguments.work, f"block_{mode}")
        environment = {"FLAT_LIBERTY": " ".join(liberty[corners[0]]), "BLOCK_NETLIST": arguments.netlist[-1],
                       "BLOCK_TOP": arguments.block_top, "BLOCK_SDC": path, "BLOCK_SPEF": block_spef[corners[0]],
                       "BLOCK_MODE": mode, "BLOCK_OUT": stem + ".figures", "BLOCK_REPORTS": stem,
                       "FLAT_LOOPS": loop_patterns}
        if os.path.exists(stem + ".figures"):
            os.remove(stem + ".figures")
        status, elapsed = run(tool + [os.path.join(HERE, "block_exceptions.tcl")], environment, stem + ".log",
                              arguments.timeout)
        print(f"FIGURE flat_block_{mode}_session_s {elapsed:.0f}")
        if status != 0 or not os.path.isfile(stem + ".figures"):
            with open(stem + ".log", errors="replace") as log:
                print("\n".join(log.read().splitlines()[-10:]))
            failures.append(f"block {mode}: the exception session failed (status {status}), see {stem}.log")
            continue
        with open(stem + ".figures") as handle:
            for line in handle:
                if line.startswith("EXCEPTION"):
                    read_exception(line, exceptions, listed)
                elif line.startswith("FIGURE"):
                    print(line.rstrip())
                elif line.startswith("NOLOOP"):
                    fields = line.split()
                    failures.append(f"block {mode}: {fields[1]} {fields[2]}: {' '.join(fields[3:])}")

    # every exception of every mode, and whether the timer found a path from it into a loop register
    labels = [f"{arguments.top} {mode}" for mode in sdc] + [f"{arguments.block_top} {mode}" for mode in block_sdc]
    for label in labels:
        if label not in listed:
            failures.append(f"{label}: the exceptions were not listed")
        else:
            print(f"flat: {label}: {listed[label]} timing exceptions")
    for (label, command, options, start, through, end), (matched, reached) in sorted(exceptions.items()):
        if reached != "-":
            failures.append(f"{label}: {command} {options} reaches an accumulator loop register ({reached})")
    if not block_sdc:
        print("flat: the block's own constraints were not given, so their exceptions are not listed")

    # the loop table, one row for each loop of each block instance
    table = [f"{'instance':<16} {'loop':<10} " + " ".join(f"{'setup ' + c:>10} {'hold ' + c:>10}" for c in corners)]
    for name, loop in sorted(set(loops) | set(not_found)):
        if (name, loop) in not_found:
            table.append(f"{name:<16} {loop:<10} not found: {not_found[(name, loop)]}")
            continue
        cells = []
        for corner in corners:
            late, early, _ = loops[(name, loop)].get(corner, (float("nan"), float("nan"), []))
            cells.append(f"{late:>10.1f} {early:>10.1f}")
        table.append(f"{name:<16} {loop:<10} " + " ".join(cells))
    table.append(f"worst accumulator-loop slack in ps, {arguments.loop_mode} mode, {source}")
    table_path = os.path.join(arguments.work, "loop_slack.txt")
    with open(table_path, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"flat: table written to {table_path}")
    rst_path = os.path.join(arguments.work, "loop_table.rst")
    with open(rst_path, "w") as handle:
        handle.write(loop_table_rst(loops, not_found, corners, exceptions, labels, source, arguments.loop_mode))
    print(f"flat: loop table and exceptions written to {rst_path}")

    # every loop of every instance must be found and timed at every corner
    for (name, loop), reason in sorted(not_found.items()):
        failures.append(f"{name} {loop}: {reason}")
    instances = sorted({name for name, _ in list(loops) + list(not_found)})
    expected = figures.get(f"flat_{arguments.loop_mode}_{corners[0]}_blocks", 0)
    if len(instances) != expected or not instances:
        failures.append(f"loop slack for {len(instances)} of {int(expected)} block instances")
    for name in instances:
        for loop in loop_names:
            if (name, loop) in not_found:
                continue
            absent = [corner for corner in corners if corner not in loops.get((name, loop), {})]
            if absent:
                failures.append(f"{name} {loop}: no loop slack at {', '.join(absent)}")
    for corner in corners:
        for loop in [None] + loop_names:
            values = [timing[corner][:2] for (name, each), timing in loops.items()
                      if corner in timing and loop in (None, each)]
            if not values:
                continue
            worst_late = min(value[0] for value in values)
            worst_early = min(value[1] for value in values)
            label = "" if loop is None else f"{loop}_"
            print(f"FIGURE flat_loop_{label}setup_{corner}_ps {worst_late:.1f}")
            print(f"FIGURE flat_loop_{label}hold_{corner}_ps {worst_early:.1f}")
            if loop is None and (worst_late < 0 or worst_early < 0):
                failures.append(f"accumulator loop misses at {corner}: setup {worst_late:.1f} ps, hold {worst_early:.1f} ps")

    for failure in failures:
        print(f"flat: FAIL {failure}")
    if failures:
        print(f"FLAT FAIL: {len(failures)} misses ({source})")
        return 1
    print(f"FLAT PASS: {len(sdc)} modes at {len(corners)} corners, {len(instances)} block instances with "
          f"{' and '.join(loop_names)} loops ({source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
