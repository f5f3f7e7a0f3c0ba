#!/usr/bin/env python3
# ============================================================================
# merge_gds.py    Layout stream of a DEF with its cells' GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, in order of precedence")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not Path(path).is_file():
            sys.exit(f"merge_gds: {path} is missing")

    # ------------------------------------------------------------------------
    # DEF with cell shells
    # ------------------------------------------------------------------------

    # The technology's own LEF list counts from the DEF's folder, so the LEF
    # files are named here in full. Cells come as empty shells, to be filled
    # from the GDS files.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------

    # A cell that an earlier file gave stays as it was: a block's GDS holds
    # its own copies of the standard cells.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, reading)

    # ------------------------------------------------------------------------
    # Check and write the top's tree alone
    # ------------------------------------------------------------------------

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted({cell.name for cell in used
                    if (cell.is_ghost_cell() or cell.is_empty()) and not (allowed and allowed.fullmatch(cell.name))})
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:8])}")

    saving = db.SaveLayoutOptions()
    saving.select_cell(top.cell_index())
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print(f"merge_gds: {args.out}, top {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
