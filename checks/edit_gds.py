#!/usr/bin/env python3
"""Copy of a GDS with the cells of a case file deleted, instances and all; each must exist."""

import argparse
import json
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("input")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        case = json.load(handle)
    layout = db.Layout()
    layout.read(arguments.input)
    for name in case["delete_cells"]:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"edit: no cell {name} in {arguments.input}")
        instances = cell.parent_cells()
        layout.delete_cell(cell.cell_index())
        print(f"edit: cell {name} deleted, with its instances in {instances} parent cells")
    layout.write(arguments.output)


if __name__ == "__main__":
    main()
