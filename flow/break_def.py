#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one fault that a test case describes, for the floorplan check's own test."""
import argparse
import json
import re
import sys


def move_pin(text, case):
    """Moves a pin to the middle of another die edge."""
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    spot = {"north": ((die[0] + die[2]) // 2, die[3] - 12), "south": ((die[0] + die[2]) // 2, die[1] + 12),
            "west": (die[0] + 42, (die[1] + die[3]) // 2), "east": (die[2] - 42, (die[1] + die[3]) // 2)}[case["edge"]]
    name = re.escape(case["pin"])
    pattern = re.compile(rf"(- {name} \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.S)
    text, count = pattern.subn(rf"\g<1>{spot[0]} {spot[1]}\g<2>", text, count=1)
    return text, count


def pin_layer(text, case):
    """Puts a pin's shape on another layer."""
    name = re.escape(case["pin"])
    pattern = re.compile(rf"(- {name} \+ NET .*?\+ LAYER )\S+", re.S)
    return pattern.subn(rf"\g<1>{case['layer']}", text, count=1)


def break_chain(text, case):
    """Takes the scan input of one flop off its net, which cuts its chain there."""
    name = re.escape(case["flop"])
    pattern = re.compile(rf" \( {name} SI \)")
    return pattern.subn("", text, count=1)


FAULTS = {"move_pin": move_pin, "pin_layer": pin_layer, "break_chain": break_chain}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.case) as handle:
        case = json.load(handle)
    with open(args.def_path) as handle:
        text = handle.read()
    text, count = FAULTS[case["fault"]](text, case)
    if count != 1:
        sys.exit(f"{args.case}: the fault matched {count} places in {args.def_path}")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
