#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEF files, technology first")
    parser.add_argument("--gds", required=True, help="file listing the cells' GDS files")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths are given in full, because the technology's own are taken from the DEF's folder.
    lefs = [str(Path(path).resolve()) for path in read_list(args.lefs)]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cells take their layout from GDS, in place of the LEF view
    macros = lef_macros(lefs)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    for path in read_list(args.gds):
        layout.read(path)

    # only what the top uses, with every cell kept as an instance
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"gds: {name} has no layout and stays empty")
    if missing:
        sys.exit(f"gds: no layout for {' '.join(missing)}")

    result.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
