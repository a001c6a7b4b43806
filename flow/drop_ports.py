#!/usr/bin/env python3
"""Copies a flat gate netlist without the named output ports, for an equivalence check against RTL that lacks them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.port:
        name = re.escape(port)
        text, listed = re.subn(rf"(\(|,)\s*{name}\s*(?=,|\))", lambda m: m.group(1) if m.group(1) == "(" else "", text, count=1)
        text = re.sub(r"\(\s*,", "(", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{name}\s*;", r"\1wire\2 " + port + ";", text,
                                 count=1, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=.*?;\s*$\n", "", text, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit(f"{args.netlist}: output port {port} not found")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
