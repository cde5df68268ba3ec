#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$\[\]\.]*|\\\S+)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri"}


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def lef_cells(lef_files):
    cells = set()
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                cells.add(words[1])
    return cells


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text.split(";")


def instances(path):
    defined = set()
    used = {}
    for statement in statements(Path(path).read_text()):
        statement = re.sub(r"^\s*(endmodule\b\s*)+", "", statement)
        words = statement.split()
        if not words:
            continue
        if words[0] in ("module", "macromodule"):
            defined.add(re.split(r"[\s(#]", words[1])[0])
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if match:
            used.setdefault(match.group(1), match.group(2))
    return {cell: name for cell, name in used.items() if cell not in defined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    kit = Path(args.kit)
    allowed = set(read_list(kit / "macros.txt"))
    withdrawn = set(read_list(kit / "withdrawn.txt"))
    stdcells = lef_cells(path for path in read_list(kit / "lef.list") if Path(path).stem not in allowed)

    faults = 0
    for netlist in args.netlists:
        used = instances(netlist)
        macros = sorted(cell for cell in used if cell not in stdcells)
        for cell in macros:
            if cell in withdrawn:
                print(f"{netlist}: {used[cell]} is a {cell}, a shape withdrawn by the memory release")
                faults += 1
            elif cell not in allowed:
                print(f"{netlist}: {used[cell]} is a {cell}, which is not on the run-time macro list")
                faults += 1
        print(f"{netlist}: {len(used)} cell types, macros {' '.join(macros) or 'none'}")

    if faults:
        print(f"check_macros: FAIL ({faults})")
        sys.exit(1)
    print("check_macros: PASS")


if __name__ == "__main__":
    main()
