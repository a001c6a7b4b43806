#!/usr/bin/env python3
"""Four-state simulation of the RTL through both resets: no control output may be unknown after them."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, files appended")
    parser.add_argument("--patch", help="a change applied to a copy of the RTL first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    missing = [path for path in arguments.rtl + arguments.models + [arguments.testbench] +
               ([arguments.patch] if arguments.patch else []) if not os.path.isfile(path)]
    if missing:
        print("reset: missing input " + " ".join(missing))
        print("RESET FAIL: missing input")
        return 1

    # the RTL is always simulated from a copy, so that a patch never touches the tree
    shutil.rmtree(arguments.work, ignore_errors=True)
    copy = os.path.abspath(os.path.join(arguments.work, "src"))
    sources = []
    for path in arguments.rtl:
        target = os.path.join(copy, os.path.relpath(os.path.abspath(path)))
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

    command = shlex.split(arguments.simulator) + sources + [os.path.abspath(path) for path in arguments.models] + \
        [os.path.abspath(arguments.testbench)]
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(os.path.join(arguments.work, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=arguments.work).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    print(f"FIGURE reset_simulation_s {time.time() - start:.1f}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for line in text.splitlines():
        if line.startswith("reset:") or "ERROR" in line or "rror:" in line:
            print(line)

    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}, see {log_path}")
    needed = ["unknown_compute_outputs", "unknown_ring_outputs", "fill_credits_after_reset", "ring_response_flits"]
    absent = [name for name in needed if name not in figures]
    if absent:
        failures.append("no figure " + ", ".join(absent))
    else:
        unknown = int(figures["unknown_compute_outputs"]) + int(figures["unknown_ring_outputs"])
        if unknown:
            failures.append(f"{unknown} unknown control output samples after reset")
    for failure in failures:
        print(f"reset: FAIL {failure}")
    if failures:
        print(f"RESET FAIL: {failures[0]}")
        return 1
    print("RESET PASS: every control output and the ring's registers known after both resets at their minimum length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
