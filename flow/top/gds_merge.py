#!/usr/bin/env python3
"""Stream the routed top's DEF to GDS with the cells' and the hardened blocks' layouts as instances."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the standard cells' layouts")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                        help="a hardened block and its own GDS, whose top cell has the block's name")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay without layout")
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

    # A block's layout holds its own copies of the standard cells. Its top cell's shapes are copied into the
    # block's cell, and each of its instances is placed again on the library cell of that name already
    # loaded, so that no library cell is doubled; its via cells are copied under names of their own.
    for name, path in args.block:
        target = layout.cell(name)
        if target is None:
            sys.exit(f"{args.def_file}: no instance of the block {name}")
        source_layout = db.Layout()
        source_layout.read(path)
        source = source_layout.cell(name)
        if source is None:
            sys.exit(f"{path}: no top cell {name}")
        if abs(source_layout.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{path}: database unit {source_layout.dbu} differs from {layout.dbu}")
        layers = db.LayerMapping()
        layers.create_full(layout, source_layout)
        cells = {}
        for index in source.called_cells():
            child = source_layout.cell(index)
            if child.child_cells():
                sys.exit(f"{path}: cell {child.name} has cells of its own")
            existing = layout.cell(child.name)
            if existing is not None and not child.name.startswith("VIA"):
                cells[index] = existing.cell_index()
            else:
                copy = layout.create_cell(f"{name}_{child.name}")
                copy.copy_shapes(child, layers)
                cells[index] = copy.cell_index()
        target.clear()
        target.copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[instance.cell_index]
            target.insert(array)
        print(f"{name}: {sum(1 for _ in target.each_inst())} instances from {path}")

    # the top cell's tree alone, so that unused library cells are left out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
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
