#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def stop(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            stop(f"cannot read {path}")

    # The technology's LEF paths are relative to wherever the DEF lies, and a
    # missing one costs the vias with a warning alone, so the list is given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        stop(f"{args.def_file} gives {len(top)} top cells")
    top = top[0]

    # CELL LAYOUTS
    # The abstracts that the DEF reader drew from the LEFs are cleared, and the
    # library layouts read in take their place by name. Vias stay as drawn.
    placed = set()
    for index in top.each_child_cell():
        placed.add(layout.cell(index).name)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(name):
                print(f"merge_gds: {name} has no layout and stays empty")
                continue
            empty.append(name)
    if empty:
        stop(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # Only the design and what it places are written, not the rest of the
    # libraries.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print(f"merge_gds: {args.out} written, top cell {top.name}, {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
