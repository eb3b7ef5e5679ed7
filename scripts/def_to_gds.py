#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--layer-map", required=True, help="layer map of the flow platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its map and LEF files relative to the DEF, so
    # both are given here by absolute path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.layer_map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # drop the abstracts of the cells, keep the DEF's own vias
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used:
        cell = layout.cell(name)
        if not name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(
        name for name in used
        if not name.startswith("VIA") and layout.cell(name).is_empty() and name not in args.allow_empty
    )
    if missing:
        sys.exit("no layout for: " + " ".join(missing))

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    # no time stamps, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(args.out, options)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
