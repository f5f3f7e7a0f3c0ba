#!/usr/bin/env python3
# ============================================================================
# gds.py    GDS of a routed DEF with the cell layouts merged
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Routed design from the DEF
    # ------------------------------------------------------------------------

    # The technology's own list of LEF files counts from the DEF's folder,
    # and a DEF read from elsewhere silently loses its vias. The list is
    # replaced by absolute paths.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
    lefdef.read_lef_with_def = False

    # Fences and placement blockages are placement aids, not layers of the
    # process, and would land on a layer number of their own.
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # ------------------------------------------------------------------------
    # Cell layouts in place of the LEF abstracts
    # ------------------------------------------------------------------------

    library = kdb.Layout()
    for path in args.gds:
        library.read(path)

    masters = macro_names(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    merged = 0
    kept = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            if allowed and allowed.fullmatch(cell.name):
                kept.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1

    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {' '.join(sorted(missing)[:5])}")
    if top.child_instances() == 0:
        sys.exit("gds: the top cell has no instances")

    # Record dates left out, so that a rebuilt stream equals the old one
    saving = kdb.SaveLayoutOptions()
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print(f"gds: {args.out}, {merged} cell layouts merged, kept as abstracts: {' '.join(sorted(kept)) or 'none'}")


if __name__ == "__main__":
    main()
