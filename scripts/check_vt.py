#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z]\w*?)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
MACRO = re.compile(r"^\s*(fake\w+)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"check_vt: FAIL, no netlist {path}")
        sys.exit(1)
    text = path.read_text()

    # every instance counts except fill, tap and decap cells
    flavours = Counter()
    physical = 0
    for cell, flavour in CELL.findall(text):
        if PHYSICAL.match(cell):
            physical += 1
        else:
            flavours[flavour] += 1
    macros = len(MACRO.findall(text))
    total = sum(flavours.values()) + macros
    if total == 0:
        print(f"check_vt: FAIL, no cells read from {path}")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / total
    print(f"{path}: {total} cells (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}, macros {macros}), "
          f"{physical} fill, tap and decap cells not counted")
    print(f"figure slvt_pct {share:.2f}")
    if share > args.max_slvt:
        print(f"check_vt: FAIL, SLVT is {share:.2f}% of cells, limit {args.max_slvt:.0f}%")
        sys.exit(1)
    print(f"check_vt: PASS, SLVT is {share:.2f}% of cells, limit {args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
