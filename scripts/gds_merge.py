#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Stream a routed DEF to GDS with cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write the GDS of a routed DEF, cells kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="pattern of cells that have no layout, such as macros kept as black boxes")
    args = parser.parse_args()

    # Reader options
    # The LEF paths are given absolute, because the technology's own paths
    # count from the DEF's folder and a DEF read from elsewhere loses its vias.
    # Cells come in as empty placeholders and take their layout from the GDS
    # files below, so no LEF abstract ends up in the stream.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    # Routed design
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell layouts
    # A later file replaces a cell of the same name, which fills the
    # placeholders and leaves the kit's cells as they are.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # Cells without a layout
    # An empty cell that no pattern allows would pass unnoticed into the
    # stream, so it stops the merge.
    missing = sorted({layout.cell(index).name for index in top.called_cells()
                      if layout.cell(index).is_empty()})
    if args.allow_empty:
        missing = [name for name in missing if not re.fullmatch(args.allow_empty, name)]
    if missing:
        sys.exit("cells without a layout: " + " ".join(missing[:20]))

    # Top cell alone
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(args.top)
    stream_top.copy_tree(top)
    stream.write(args.out)

    print(f"cells    {len(list(stream.each_cell()))}")
    print(f"top      {args.top}")
    print(f"written  {args.out}")


if __name__ == "__main__":
    main()
