#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

from def_to_gds import lef_macros, read_list


def netlist_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    used = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(?:endmodule\s+)*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            used[match.group(1)] += 1
    return modules, used


# placements of every cell below the top, arrays counted in full
def placements(layout, top):
    below = {}

    def visit(cell):
        if cell.cell_index() in below:
            return below[cell.cell_index()]
        found = Counter()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            found[child.name] += instance.size()
            for name, count in visit(child).items():
                found[name] += count * instance.size()
        below[cell.cell_index()] = found
        return found

    return visit(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder with lef.list, macros.txt and withdrawn.txt")
    parser.add_argument("--top", default="mbr")
    args = parser.parse_args()

    faults = []
    try:
        released = set(read_list(Path(args.kit) / "macros.txt"))
        withdrawn = set(read_list(Path(args.kit) / "withdrawn.txt"))
        kit_cells = lef_macros(read_list(Path(args.kit) / "lef.list"))
        modules, used = netlist_cells(args.netlist)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        print(f"check_gds: FAIL, {error}")
        sys.exit(1)
    if not withdrawn or not released:
        print("check_gds: FAIL, the kit lists no released or no withdrawn macro")
        sys.exit(1)

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"check_gds: FAIL, top cells {' '.join(tops) or 'none'}, expected {args.top}")
        sys.exit(1)
    if modules != [args.top]:
        faults.append(f"the netlist defines {' '.join(modules) or 'no module'}, expected {args.top} alone")
    top = layout.cell(args.top)

    # withdrawn shapes, placed or not, and cells from outside the kit
    # The DEF reader names the vias of the routing VIA_ and makes a cell of each.
    for cell in layout.each_cell():
        if cell.name in withdrawn:
            faults.append(f"the GDS holds cell {cell.name}, a shape withdrawn by the memory release")
        elif cell.name not in kit_cells and cell.name != args.top and not cell.name.startswith("VIA_"):
            faults.append(f"the GDS holds cell {cell.name}, which no LEF of the kit defines")
    for name in sorted(withdrawn & set(used)):
        faults.append(f"the netlist places {used[name]} {name}, a shape withdrawn by the memory release")

    # macros against the netlist
    macros = released | withdrawn
    expected = Counter({name: count for name, count in used.items() if name in macros})
    placed = Counter({name: count for name, count in placements(layout, top).items() if name in macros})
    for name in sorted(set(expected) | set(placed)):
        if expected[name] != placed[name]:
            faults.append(f"{name}: {placed[name]} placed in the GDS, {expected[name]} in the netlist")
    if not expected:
        faults.append("the netlist places no macro")

    if faults:
        print(f"check_gds: FAIL, {len(faults)} faults: {'; '.join(faults)}")
        sys.exit(1)
    listing = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
    print(f"check_gds: PASS, top {args.top}, {sum(placed.values())} macros as in the netlist ({listing}), no withdrawn shape")


if __name__ == "__main__":
    main()
