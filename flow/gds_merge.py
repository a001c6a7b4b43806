#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts as instances."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The LEFs are given by absolute path, because the technology names them relative to the DEF's folder,
    # and a LEF that is not found costs the signal vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # cell abstracts from the LEFs give way to the cells' layouts; the vias that the DEF made stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top cell's tree alone, so that unused library cells are left out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")
    if empty or orphans:
        sys.exit(1)

    merged.write(args.output)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"wrote {args.output}: {merged.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()
