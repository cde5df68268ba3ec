#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^clkbuf_")
# the resizer names each buffer of a hold repair hold<n>, at the top of the netlist
HOLD_NAME = re.compile(r"^hold\d+$")
SPLIT_UNITS = {"u_mc"}
NO_UNIT = "(no unit)"
GROUP_ORDER = ["flops", "clock gates", "clock buffers", "hold buffers", "rest"]
TITLES = {"group": "by group", "total": "totals", "unit": "by unit"}
# the run's report keeps full precision, so a sum of the same table agrees to rounding error
MATCH_MW = 0.001


def fail(message):
    print(f"power_groups: FAIL, {message}")
    sys.exit(1)


def milliwatts(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: no power figure '{text}'")
    return 1000.0 * value


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    instances = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line.strip()[:80]}")
            where = f"{path} line {number}"
            parts = [milliwatts(fields[index[column]], where) for column in COLUMNS[2:5]]
            total = milliwatts(fields[index["total_w"]], where)
            if abs(sum(parts) - total) > 1e-6 * max(abs(total), 1.0):
                fail(f"{where}: total {total:.6f} mW is not internal + switching + leakage ({sum(parts):.6f} mW)")
            instances.append((fields[index["instance"]], fields[index["cell"]], total))
    if not instances:
        fail(f"{path} has no instance")
    return instances


def read_clocks(path):
    if not path.is_file():
        fail(f"no clock listing {path}")
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split(" ")
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            try:
                clocks.append((words[1], float(words[2]) * 1e9, int(words[3])))
            except ValueError:
                fail(f"{path} line {number}: unparsed clock line: {line[:80]}")
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            fail(f"{path} line {number}: unparsed line: {line[:80]}")
    # the listing script prints this last, so a listing without it was cut short
    if not finished:
        fail(f"{path} does not end in SCRIPT FINISHED, the listing is incomplete")
    if not clocks:
        fail(f"{path} names no clock")
    return groups, clocks


def read_added(args, cells):
    if args.limits:
        path = Path(args.limits)
        if not path.is_file():
            fail(f"no limits file {path}")
        try:
            table = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        added = {cell: float(value) for cell, value in table.items()}
        source = f"{path} [power] macro_mw"
    else:
        added = {}
        for item in args.added:
            cell, _, value = item.partition("=")
            try:
                added[cell] = float(value)
            except ValueError:
                fail(f"--added {item}: no figure in mW")
        source = "--added"
    # the sign-off refuses a figure for a cell that the layout does not hold
    absent = sorted(cell for cell in added if cell not in cells)
    if absent:
        fail(f"{source} names {', '.join(absent)}, of which the run has no macro")
    return added, source


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return NO_UNIT
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def group_of(name, cell, groups):
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in groups["sequential"]:
        return "flops"
    if name in groups["clock"] or TREE_NAME.match(name):
        return "clock buffers"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "rest"


def tally(instances, groups, added):
    macros = []
    by_group = {group: [0, 0.0] for group in GROUP_ORDER}
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, power in instances:
        unit = by_unit[unit_of(name)]
        unit[0] += 1
        if STANDARD_CELL.search(cell):
            group = by_group[group_of(name, cell, groups)]
            group[0] += 1
            group[1] += power
            unit[1] += power
        else:
            extra = added.get(cell, 0.0)
            macros.append((name, cell, power, extra))
            unit[2] += power
            unit[3] += extra
    return sorted(macros), by_group, by_unit


def report_figure(run, key):
    path = run / "report.json"
    if not path.is_file():
        return None
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    return figures.get(key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run, which holds power/")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--limits", help="limits file whose [power] macro_mw the run added to each macro")
    source.add_argument("--added", nargs="+", metavar="CELL=MW", help="the same figures, given by hand")
    parser.add_argument("--csv", help="write the figures to this CSV file as well")
    args = parser.parse_args()

    run = Path(args.run)
    instances = read_instances(run / "power" / "instances.tsv")
    groups, clocks = read_clocks(run / "power" / "clocks.log")

    names = {name for name, _, _ in instances}
    unknown = sorted((groups["sequential"] | groups["clock"]) - names)
    if unknown:
        fail(f"{len(unknown)} instances of clocks.log are not in instances.tsv, first {unknown[0]}")

    macro_cells = {cell for _, cell, _ in instances if not STANDARD_CELL.search(cell)}
    added, source = read_added(args, macro_cells)
    macros, by_group, by_unit = tally(instances, groups, added)

    # totals
    table_mw = sum(power for _, _, power in instances)
    cells_mw = sum(power for _, power in by_group.values())
    macros_mw = sum(power for _, _, power, _ in macros)
    added_mw = sum(extra for _, _, _, extra in macros)
    signoff_mw = cells_mw + macros_mw + added_mw
    units_mw = sum(unit[1] + unit[2] + unit[3] for unit in by_unit.values())
    for label, figure in (("groups", cells_mw + macros_mw), ("units", units_mw - added_mw)):
        if abs(figure - table_mw) > MATCH_MW:
            fail(f"the {label} sum to {figure:.3f} mW, the instance table to {table_mw:.3f} mW")
    unchecked = []
    for key, figure in (("power_mw", signoff_mw), ("macro_power_mw", macros_mw + added_mw)):
        reported = report_figure(run, key)
        if reported is None:
            unchecked.append(key)
        elif abs(reported - figure) > MATCH_MW:
            fail(f"{key} is {figure:.3f} mW here with the figures of {source}, {reported:.3f} mW in the run's "
                 f"report.json; the instance table or the added figures are not those of the run")

    rows = []
    for name, cell, power, extra in macros:
        rows.append(("group", f"{name} ({cell})", 1, 0.0, power, extra))
    for group in GROUP_ORDER:
        count, power = by_group[group]
        rows.append(("group", group, count, power, 0.0, 0.0))
    standard_count = sum(count for count, _ in by_group.values())
    rows += [
        ("total", "standard cells", standard_count, cells_mw, 0.0, 0.0),
        ("total", "macros, own", len(macros), 0.0, macros_mw, 0.0),
        ("total", "added by the limits", sum(1 for *_, extra in macros if extra), 0.0, 0.0, added_mw),
        ("total", "sign-off figure", len(instances), cells_mw, macros_mw, added_mw),
        ("total", "block's own power", len(instances), cells_mw, macros_mw, 0.0),
    ]
    ordered = sorted(by_unit.items(), key=lambda item: (item[0] == NO_UNIT, -sum(item[1][1:])))
    for unit, (count, cells, own, extra) in ordered:
        rows.append(("unit", unit, count, cells, own, extra))

    # printed table
    print(f"power_groups: {run}, added figures from {source}")
    print("clocks: " + ", ".join(f"{name} {period:.3f} ns ({registers} registers)" for name, period, registers in clocks))
    if unchecked:
        print(f"not compared: the run's report.json gives no {' or '.join(unchecked)}")
    heading = f"{'':58s} {'instances':>9s} {'cells mW':>9s} {'macros mW':>9s} {'added mW':>9s} {'total mW':>9s}"
    table = None
    for kind, name, count, cells, own, extra in rows:
        if kind != table:
            print(f"\n{TITLES[kind]}")
            print(heading)
            table = kind
        print(f"{name:58s} {count:9d} {cells:9.3f} {own:9.3f} {extra:9.3f} {cells + own + extra:9.3f}")

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "name", "instances", "cells_mw", "macros_mw", "added_mw", "total_mw"])
            for kind, name, count, cells, own, extra in rows:
                writer.writerow([kind, name, count, f"{cells:.6f}", f"{own:.6f}", f"{extra:.6f}",
                                 f"{cells + own + extra:.6f}"])
        print(f"\npower_groups: wrote {args.csv}")


if __name__ == "__main__":
    main()
