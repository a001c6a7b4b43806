#!/usr/bin/env python3
"""Copy of a netlist with one scan connection broken, as a case file describes it."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose top module is edited")
    parser.add_argument("--block", action="append", default=[], help="netlists of hardened blocks")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        case = json.load(handle)
    modules = netlist.read([arguments.netlist] + arguments.block)
    with open(arguments.netlist) as handle:
        top = netlist.read([arguments.netlist])
    name = next(iter(top))

    # the flop at the given place along the chain, counting only this module's own flops
    chain = scan_chains.Tracer(modules).trace(name, f"scan_in[{case['chain']}]")
    own = [flop for flop in chain["names"] if "/" not in flop]
    flop = own[case["position"]]

    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
    match = re.search(r"\n\s*SDFH\S+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"break: {flop} not found in {arguments.netlist}")
    pins = match.group(1)
    pin = case["pin"]
    edited, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({case['value']})", pins)
    if count != 1:
        sys.exit(f"break: {flop} has no pin {pin}")
    text = text[:match.start(1)] + edited + text[match.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break: {pin} of {flop}, flop {case['position']} of chain {case['chain']}, tied to {case['value']}")


if __name__ == "__main__":
    main()
