#!/usr/bin/env python3
"""Four-state simulation of the RTL through both resets: no control output may be unknown after them."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

# Both orders keep the power-up rule: rst_n is released 4 ring_clk cycles after ring_rst_n fell. The second
# places the fall 100 ps before a ring_clk edge, so that the ring reset's first cycle is as short as it can be.
ORDERS = {
    "power_up": "+ring_fall_ps=1000",
    "ring_edge": "+ring_fall_ps=4900",
}


def order_argument(text):
    name, separator, plusargs = text.partition("=")
    if not separator or not re.fullmatch(r"\w+", name):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PLUSARGS")
    return name, plusargs


def status_argument(text):
    if not re.fullmatch(r"[0-9a-fA-F]{4}", text):
        raise argparse.ArgumentTypeError(f"'{text}' is not a 16-bit value in hexadecimal")
    return text.lower()


def clock_period(path, port):
    """period_ns of one clock of a design file, or None"""
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        period = float(next(clock["period_ns"] for clock in clocks if clock["port"] == port))
    except (OSError, ValueError, KeyError, TypeError, StopIteration):
        return None
    return period if period > 0 else None


def simulate(arguments, sources, name, plusargs):
    work = os.path.join(arguments.work, name)
    os.makedirs(work, exist_ok=True)
    command = shlex.split(arguments.simulator) + sources + [os.path.abspath(path) for path in arguments.models] + \
        [os.path.abspath(arguments.testbench), f"+status={arguments.status}", f"+clk_period_ns={arguments.period:g}"] + \
        shlex.split(plusargs)
    log_path = os.path.join(work, "simulation.log")
    with open(os.path.join(work, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=work).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    print(f"FIGURE {name}.reset_simulation_s {time.time() - start:.1f}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    for figure, value in figures.items():
        print(f"FIGURE {name}.{figure} {value}")
    for line in text.splitlines():
        if line.startswith("reset:") or "ERROR" in line or "rror:" in line:
            print(f"{name}: {line}")

    failures = []
    needed = ["unknown_compute_outputs", "unknown_ring_outputs", "fill_credits_after_reset", "ring_response_flits",
              "status_after_reset", "status_after_clear"]
    absent = [figure for figure in needed if figure not in figures]
    if absent:
        failures.append("no figure " + ", ".join(absent))
    else:
        unknown = int(figures["unknown_compute_outputs"]) + int(figures["unknown_ring_outputs"])
        if unknown:
            failures.append(f"{unknown} unknown control output samples after reset")
        if figures["status_after_reset"].lower() != arguments.status:
            failures.append(f"STATUS reads {figures['status_after_reset']} after both resets, "
                            f"{arguments.status} expected")
        if figures["status_after_clear"].lower() != "0000":
            failures.append(f"STATUS reads {figures['status_after_clear']} after a clear of every flag")
    if status != 0:
        failures.append(f"the simulation ended with status {status}, see {log_path}")
    return [f"{name}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, files appended")
    parser.add_argument("--design", help="design file that gives the clock's period; required")
    parser.add_argument("--clock", default="clk", help="the compute clock's port")
    parser.add_argument("--status", type=status_argument,
                        help="STATUS that the release reads after both resets, in hexadecimal; required")
    parser.add_argument("--order", action="append", type=order_argument,
                        help="NAME=PLUSARGS, a reset order of the testbench; the specified orders if none")
    parser.add_argument("--patch", help="a change applied to a copy of the RTL first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # the expected STATUS differs between releases, so it has no default
    if arguments.status is None:
        print("reset: no --status, the STATUS that the release reads after both resets")
        print("RESET FAIL: no expected STATUS")
        return 1

    # the resets are timed at the release's clock, so the period has no default either
    arguments.period = clock_period(arguments.design, arguments.clock) if arguments.design else None
    if arguments.period is None:
        print(f"reset: no period_ns of clock {arguments.clock} in {arguments.design}")
        print(f"RESET FAIL: no {arguments.clock} period")
        return 1

    missing = [path for path in arguments.rtl + arguments.models + [arguments.testbench] +
               ([arguments.patch] if arguments.patch else []) if not os.path.isfile(path)]
    if missing:
        print("reset: missing input " + " ".join(missing))
        print("RESET FAIL: missing input")
        return 1

    # The RTL is always simulated from a copy under rtl/, so that a patch never touches the tree and
    # applies alike to release 1.0's sources and to the patched ones of an ECO.
    shutil.rmtree(arguments.work, ignore_errors=True)
    copy = os.path.abspath(os.path.join(arguments.work, "src"))
    sources = []
    for path in arguments.rtl:
        target = os.path.join(copy, "rtl", os.path.basename(path))
        if target in sources:
            print(f"reset: two sources named {os.path.basename(path)}")
            print("RESET FAIL: ambiguous sources")
            return 1
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        sources.append(target)
    if arguments.patch:
        process = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                 capture_output=True, text=True)
        print(process.stdout.strip())
        if process.returncode != 0:
            print(process.stderr.strip())
            print("RESET FAIL: the patch does not apply")
            return 1

    orders = arguments.order or list(ORDERS.items())
    failures = []
    for name, plusargs in orders:
        failures += simulate(arguments, sources, name, plusargs)
    for failure in failures:
        print(f"reset: FAIL {failure}")
    if failures:
        print(f"RESET FAIL: {failures[0]}")
        return 1
    print(f"RESET PASS: every control output and the ring's registers known after both resets at their minimum "
          f"length in {len(orders)} orders at the {arguments.period:g} ns {arguments.clock}, STATUS {arguments.status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
