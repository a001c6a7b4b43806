#!/usr/bin/env python3
"""Copy of a text input with the substitutions of a case file applied; each must match."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("input")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        case = json.load(handle)
    with open(arguments.input) as handle:
        text = handle.read()
    for substitution in case["substitutions"]:
        text, count = re.subn(substitution["pattern"], substitution["replacement"], text,
                              count=substitution.get("count", 0), flags=re.M)
        if count == 0:
            sys.exit(f"edit: '{substitution['pattern']}' matches nothing in {arguments.input}")
        print(f"edit: {count} substitutions of '{substitution['pattern']}'")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
