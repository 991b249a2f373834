#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout, left as empty cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell layouts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"merge_gds: read {layout.cells()} cells from {path}", flush=True)

    # Read the DEF, taking every cell from its layout and none from LEF geometry
    # LEF paths are given in full, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Refuse a cell that is empty unless it is a listed black box
    empty = []
    for index in top.each_child_cell():
        cell = design.cell(index)
        if cell.is_empty() and cell.name not in args.black_box:
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

    # Keep the design's own tree alone and write it
    for index in list(design.top_cells()):
        if index.cell_index() != top.cell_index():
            design.delete_cell_rec(index.cell_index())
    design.write(args.out)
    print(f"merge_gds: wrote {args.out} with {sum(1 for _ in top.each_inst())} instances", flush=True)


if __name__ == "__main__":
    main()
