#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and put the kit's cell layouts into it."""
import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, so the full paths are given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds.py: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # abstracts out, layouts in
    macros = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in sorted(used & macros):
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
        print(f"read {path}")

    # cells of the libraries that the design does not place
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    empty = []
    for name in sorted(used & macros):
        cell = layout.cell(name)
        if cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"merge_gds.py: no layout for {', '.join(missing)}")

    # Without the time stamps the same layout gives the same file, byte for byte.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"cells placed: {len(used & macros)} kinds, {len(empty)} without a layout ({', '.join(empty) or 'none'})")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
