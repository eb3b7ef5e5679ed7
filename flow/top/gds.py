#!/usr/bin/env python3
"""Stream the routed top to GDS, with the cells' layouts and the partition's own GDS in place of its abstract."""

import argparse
import os
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and the partition")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--block", required=True, help="cell name of the partition")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its map and LEF files relative to the DEF, so
    # both are given here by absolute path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.layer_map)
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used:
        if not name.startswith("VIA"):
            layout.cell(name).clear()

    # partition
    # Its vias and other cells of its own are renamed, because the top's DEF
    # vias may carry the same names with other shapes. Kit cells keep their
    # names and are read again from the kit below.
    kit_cells = set()
    for path in args.gds:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
    block = db.Layout()
    block.read(args.block_gds)
    if block.cell(args.block) is None:
        sys.exit(f"{args.block_gds} has no cell {args.block}")
    for cell in list(block.each_cell()):
        if cell.name != args.block and cell.name not in kit_cells and not cell.name.startswith("RM_IHPSG13"):
            cell.name = f"{args.block}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed)

    # standard cells, as the kit draws them
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, replace)

    missing = sorted(name for name in used if not name.startswith("VIA") and layout.cell(name).is_empty())
    if missing:
        sys.exit("no layout for: " + " ".join(missing))

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    # no time stamps, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(args.out, options)
    print(f"wrote {args.out}: {len(list(streamed.each_cell()))} cells under {args.top}")


if __name__ == "__main__":
    main()
