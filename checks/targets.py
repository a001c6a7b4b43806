#!/usr/bin/env python3
"""Targets of the plan that the sign-off command does not measure, one subcommand each."""

import argparse
import glob
import gzip
import json
import os
import re
import statistics
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no MACRO with a SIZE in " + " ".join(paths))
    return sizes, sites


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        self.path = path
        self.dbu = int(units.group(1))
        x0, y0, x1, y1 = (int(value) / self.dbu for value in die.groups())
        self.die = (x0, y0, x1, y1)
        self.rows = [(match.group(1), int(match.group(2)) / self.dbu, int(match.group(3)) / self.dbu,
                      int(match.group(4)), int(match.group(6)) / self.dbu)
                     for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                              r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise InputError(f"{path}: no COMPONENTS")
        self.components = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            self.components.append((match.group(1).replace("\\", ""), match.group(2), location))
        if not self.components:
            raise InputError(f"{path}: no component")

    def core(self, sites):
        if not self.rows:
            raise InputError(f"{self.path}: no ROW")
        boxes = []
        for site, x, y, count, step in self.rows:
            if site not in sites:
                raise InputError(f"{self.path}: site {site} is in no LEF")
            width, height = sites[site]
            boxes.append((x, y, x + count * step, y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def verdict(name, failures, summary):
    for failure in failures:
        print(f"{name}: FAIL {failure}")
    if failures:
        print(f"{name.upper()} FAIL: {failures[0]}" + (f" and {len(failures) - 1} more" if len(failures) > 1 else ""))
        return 1
    print(f"{name.upper()} PASS: {summary}")
    return 0


def figure(name, value, digits=2):
    print(f"FIGURE {name} {value:.{digits}f}" if isinstance(value, float) else f"FIGURE {name} {value}")


def utilization(arguments):
    if arguments.density_from:
        density = re.search(r"^set place_density ([\d.]+)", read_text(arguments.density_from), re.M)
        if not density:
            raise InputError(f"{arguments.density_from}: no place_density")
        arguments.max = 100.0 * float(density.group(1))
    sizes, sites = lef_sizes(arguments.lef)
    layout = Def(arguments.def_file)
    x0, y0, x1, y1 = layout.core(sites)
    core = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    unknown = set()
    for name, master, location in layout.components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in arguments.macro:
            macros += width * height
        elif not PHYSICAL.match(master):
            cells += width * height
    if unknown:
        raise InputError(f"{layout.path}: no LEF size for " + ", ".join(sorted(unknown)[:5]))
    free = core - macros
    share = 100.0 * cells / free
    label = arguments.label
    figure(f"{label}_core_area_um2", core, 1)
    figure(f"{label}_macro_area_um2", macros, 1)
    figure(f"{label}_cell_area_um2", cells, 1)
    figure(f"{label}_utilization_pct", share)
    figure(f"{label}_core_utilization_pct", 100.0 * (cells + macros) / core)
    failures = []
    if arguments.target is not None and abs(share - arguments.target) > arguments.tolerance:
        failures.append(f"{label} utilization {share:.2f}% is off the {arguments.target:g}% target by more than "
                        f"{arguments.tolerance:g} points")
    if arguments.max is not None and share > arguments.max:
        failures.append(f"{label} utilization {share:.2f}% is over {arguments.max:g}%")
    limit = f"{arguments.target:g} +- {arguments.tolerance:g}%" if arguments.target is not None else f"at most {arguments.max:g}%"
    return verdict("utilization", failures, f"{label} {share:.2f}% of the free core area ({limit})")


def slvt(arguments):
    failures = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
    for entry in arguments.netlist:
        label, path = entry.split("=", 1)
        counts = {"L": 0, "R": 0, "SL": 0}
        for match in pattern.finditer(read_text(path)):
            if PHYSICAL.match(match.group(1)):
                continue
            counts[match.group(2)] += 1
        total = sum(counts.values())
        if total == 0:
            raise InputError(f"{path}: no kit cell")
        share = 100.0 * counts["SL"] / total
        figure(f"{label}_cells", total)
        figure(f"{label}_slvt_cells", counts["SL"])
        figure(f"{label}_lvt_cells", counts["L"])
        figure(f"{label}_rvt_cells", counts["R"])
        figure(f"{label}_slvt_pct", share)
        if share > arguments.max:
            failures.append(f"{label}: {share:.2f}% SLVT cells, over {arguments.max:g}%")
    return verdict("slvt", failures, f"every level at most {arguments.max:g}% SLVT cells")


def clocks(arguments):
    failures = []
    summary = []
    for entry in arguments.report:
        label, max_skew, max_insertion, path = entry.split("=", 3)
        max_skew = float(max_skew)
        max_insertion = float(max_insertion)
        text = read_text(path)
        if not re.search(r"^propagated 1$", text, re.M):
            raise InputError(f"{path}: clocks are not propagated through a built tree")
        groups = {}
        for match in re.finditer(r"^ARRIVAL (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$", text, re.M):
            group = "block" if "/" in match.group(2) else "own"
            middle = (float(match.group(3)) + float(match.group(4))) / 2
            groups.setdefault(match.group(1), {}).setdefault(group, []).append(middle)
        if not groups:
            raise InputError(f"{path}: no register clock arrival")
        for clock, parts in sorted(groups.items()):
            everything = [value for values in parts.values() for value in values]
            skew = max(everything) - min(everything)
            figure(f"{label}_{clock}_registers", len(everything))
            figure(f"{label}_{clock}_insertion_max_ps", max(everything), 1)
            figure(f"{label}_{clock}_insertion_mean_ps", statistics.mean(everything), 1)
            figure(f"{label}_{clock}_skew_ps", skew, 1)
            for group, values in sorted(parts.items()):
                if len(parts) > 1:
                    figure(f"{label}_{clock}_{group}_insertion_mean_ps", statistics.mean(values), 1)
            if skew > max_skew:
                failures.append(f"{label} {clock}: skew {skew:.1f} ps over {max_skew:g} ps")
            if clock == arguments.clock and max(everything) > max_insertion:
                failures.append(f"{label} {clock}: insertion delay {max(everything):.1f} ps over {max_insertion:g} ps")
        summary.append(f"{label} within {max_skew:g} ps of skew and {max_insertion:g} ps of insertion")
    return verdict("clocks", failures, ", ".join(summary))


def bench_verdict(text):
    """The last line that the bench printed before the simulator's closing report, whose lines begin with '- '."""
    body = re.split(r"^- ", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip()]
    return lines[-1] if lines else ""


def latency(arguments):
    try:
        design = json.loads(read_text(arguments.design))
    except json.JSONDecodeError as error:
        raise InputError(f"{arguments.design}: {error}")
    runs = len(design["bench"]["plusargs"])
    if runs == 0:
        raise InputError(f"{arguments.design}: the bench has no runs")
    paths = sorted({path for pattern in arguments.log for path in glob.glob(pattern)})
    if not paths:
        raise InputError("no bench log matches " + " ".join(arguments.log))
    values = []
    failed = []
    for path in paths:
        text = read_text(path)
        found = [int(value) for value in re.findall(r"^FIGURE result_latency_cycles (-?\d+)\s*$", text, re.M)]
        last = bench_verdict(text)
        if last != "BENCH PASS" or re.search(r"^BENCH FAIL", text, re.M):
            failed.append(f"{path} ends with '{last[:100]}'" if last else f"{path} is empty")
        values += [(value, path) for value in found]
    figure("bench_logs", len(paths))
    figure("bench_runs", runs)
    failures = []
    if len(paths) != runs:
        failures.append(f"{len(paths)} bench logs for the {runs} runs of {arguments.design}")
    failures += [f"the bench run did not end in BENCH PASS: {entry}" for entry in failed]
    if not values:
        failures.append("no bench log prints FIGURE result_latency_cycles")
        return verdict("latency", failures, "")
    worst, where = max(values)
    figure("result_latency_cycles", worst)
    if worst > arguments.max:
        failures.insert(0, f"result latency {worst} cycles, over {arguments.max} ({where})")
    measured = len({path for _, path in values})
    return verdict("latency", failures, f"{worst} cycles at worst in the {measured} of {runs} runs that measure it, "
                                        f"every run passed, at most {arguments.max}")


def outline(arguments):
    failures = []
    tile = Def(arguments.tile_def)
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    aspect = width / height
    figure("tile_width_um", width, 3)
    figure("tile_height_um", height, 3)
    figure("tile_aspect", aspect, 3)
    if abs(aspect - arguments.tile_aspect) > arguments.tile_tolerance:
        failures.append(f"tile aspect {aspect:.3f} is off {arguments.tile_aspect:g} by more than {arguments.tile_tolerance:g}")

    top = Def(arguments.top_def)
    top_width = top.die[2] - top.die[0]
    top_height = top.die[3] - top.die[1]
    top_aspect = top_width / top_height
    figure("top_width_um", top_width, 3)
    figure("top_height_um", top_height, 3)
    figure("top_aspect", top_aspect, 3)
    if abs(top_aspect - arguments.top_aspect) > arguments.top_tolerance:
        failures.append(f"top aspect {top_aspect:.3f} is off {arguments.top_aspect:g} by more than {arguments.top_tolerance:g}")

    # tiles as a grid: column r from the west, row c from the south
    grid = {}
    for name, master, location in top.components:
        match = re.match(arguments.tile_pattern, name)
        if match and master == arguments.tile_master:
            if location is None:
                failures.append(f"{name} is not placed")
                continue
            grid[(int(match.group(1)), int(match.group(2)))] = location
    count = arguments.grid * arguments.grid
    figure("top_tiles_placed", len(grid))
    if len(grid) != count:
        failures.append(f"{len(grid)} of {count} tiles placed")
        return verdict("outline", failures, "")
    for key, (x, y, orient) in grid.items():
        if orient != "N":
            failures.append(f"tile r{key[0]} c{key[1]} in orientation {orient}, not R0")
    channels = []
    for r in range(arguments.grid):
        for c in range(arguments.grid):
            x, y, _ = grid[(r, c)]
            if r + 1 < arguments.grid:
                gap = grid[(r + 1, c)][0] - (x + width)
                channels.append(("east of", r, c, gap))
            if c + 1 < arguments.grid:
                gap = grid[(r, c + 1)][1] - (y + height)
                channels.append(("north of", r, c, gap))
    widest = max(channel[3] for channel in channels)
    narrowest = min(channel[3] for channel in channels)
    figure("top_channel_max_um", widest, 3)
    figure("top_channel_min_um", narrowest, 3)
    for side, r, c, gap in channels:
        if gap > arguments.max_channel + 1e-6:
            failures.append(f"channel {side} tile r{r} c{c} is {gap:.3f} um, over {arguments.max_channel:g}")
        if gap < 0:
            failures.append(f"tiles overlap {side} tile r{r} c{c}")
    inside = all(top.die[0] <= x and x + width <= top.die[2] and top.die[1] <= y and y + height <= top.die[3]
                 for x, y, _ in grid.values())
    if not inside:
        failures.append("a tile lies outside the die")
    return verdict("outline", failures, f"tile {width:.2f} x {height:.2f} um, top {top_width:.2f} x {top_height:.2f} um, "
                                        f"channels {narrowest:.2f} to {widest:.2f} um")


def ir(arguments):
    failures = []
    total = 0.0
    for entry in arguments.report:
        label, limit, path = entry.split("=", 2)
        try:
            report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
        value = report.get("figures", {}).get("ir_drop_pct")
        if value is None:
            raise InputError(f"{path}: no ir_drop_pct figure; the ir check has not run at this level")
        figure(f"{label}_ir_drop_pct", float(value), 3)
        total += float(value)
        if float(value) > float(limit):
            failures.append(f"{label}: static drop {float(value):.3f}% over its share of {float(limit):g}%")
    figure("ir_drop_sum_pct", total, 3)
    if total > arguments.total:
        failures.append(f"the levels' drops add to {total:.3f}%, over {arguments.total:g}%")
    return verdict("ir", failures, f"levels within their shares, {total:.3f}% together")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--macro", nargs="*", default=[])
    command.add_argument("--label", required=True)
    command.add_argument("--target", type=float)
    command.add_argument("--tolerance", type=float, default=1.0)
    command.add_argument("--max", type=float)
    command.add_argument("--density-from", help="flow settings whose place_density bounds the utilization")

    command = commands.add_parser("slvt")
    command.add_argument("--netlist", nargs="+", required=True, help="LEVEL=FILE")
    command.add_argument("--max", type=float, default=28.0)

    command = commands.add_parser("clocks")
    command.add_argument("--report", nargs="+", required=True,
                         help="LEVEL=MAX_SKEW_PS=MAX_INSERTION_PS=FILE of register clock arrivals")
    command.add_argument("--clock", default="clk")

    command = commands.add_parser("latency")
    command.add_argument("--log", nargs="+", required=True)
    command.add_argument("--design", required=True, help="design file whose bench runs the logs must all be")
    command.add_argument("--max", type=int, default=48)

    command = commands.add_parser("outline")
    command.add_argument("--tile-def", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--tile-aspect", type=float, default=1.0)
    command.add_argument("--tile-tolerance", type=float, default=0.05)
    command.add_argument("--top-aspect", type=float, default=1.2)
    command.add_argument("--top-tolerance", type=float, default=0.02)
    command.add_argument("--tile-master", default="attn_tile")
    command.add_argument("--tile-pattern", default=r"^u_tile_r(\d+)_c(\d+)$")
    command.add_argument("--grid", type=int, default=4)
    command.add_argument("--max-channel", type=float, default=12.0)

    command = commands.add_parser("ir")
    command.add_argument("--report", nargs="+", required=True, help="LEVEL=LIMIT_PCT=report.json")
    command.add_argument("--total", type=float, default=3.0)

    arguments = parser.parse_args()
    try:
        return globals()[arguments.command](arguments)
    except (InputError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"{arguments.command}: {error}")
        print(f"{arguments.command.upper()} FAIL: input missing or unreadable")
        return 1


if __name__ == "__main__":
    sys.exit(main())
