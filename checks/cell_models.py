#!/usr/bin/env python3
"""Simulation models of the cells that a netlist uses, written from the kit's Liberty."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# The clock gates have a state table, which the Liberty reader skips, so they get this model.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def used_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cell", action="append", default=[], help="a cell that the sources instantiate by name")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    for path in arguments.liberty + arguments.netlist:
        if not os.path.isfile(path):
            sys.exit(f"cell models: missing {path}")
    cells = used_cells(arguments.netlist) | set(arguments.cell)
    if not cells:
        sys.exit("cell models: no kit cell asked for")

    with tempfile.TemporaryDirectory() as folder:
        written = os.path.join(folder, "cells.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
        script += f"write_verilog -noattr {written}"
        process = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if process.returncode != 0:
            sys.exit("cell models: yosys failed\n" + process.stdout[-2000:] + process.stderr[-2000:])
        with open(written) as handle:
            text = handle.read()

    modules = {}
    for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    chosen = []
    missing = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            chosen.append(CLOCK_GATE.format(name=cell))
        elif cell in modules and "assign" in modules[cell] or cell in modules and "always" in modules[cell]:
            chosen.append(modules[cell])
        elif PHYSICAL.match(cell):
            chosen.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("cell models: no function for " + ", ".join(missing))
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(chosen))
    print(f"cell models: {len(chosen)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
