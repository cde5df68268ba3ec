#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_groups import InputError, clock_pin, fail, flops_of, is_clock_gate, read_lef_list, read_netlist, trace_clock

COLUMNS = ["instance", "entries", "group", "flops", "load", "check", "status"]
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_gates(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no gate list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} must begin with the header {' '.join(COLUMNS)}, tab separated")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        for column in ("entries", "flops"):
            if not row[column].isdigit():
                fail(f"{path} line {number}: {column} '{row[column]}' is not a count")
            row[column] = int(row[column])
        row["line"] = number
        # [*] stands for every index of a generate loop, and the gate cell sits inside the wrapper
        row["pattern"] = re.compile(re.escape(row["instance"]).replace(r"\[\*\]", r"\[\d+\]") + r"(\.[^.\[\]]+)?")
        rows.append(row)
    if not rows:
        fail(f"{path} lists no gate")
    return rows


def read_activity(path, wanted):
    path = Path(path)
    if not path.is_file():
        fail(f"no activity file {path}")
    duty = {}
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: unparsed activity: {line.strip()[:80]}")
            # Tcl escapes the brackets of an index
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            if name in wanted:
                try:
                    duty[name] = float(match.group("duty"))
                except ValueError:
                    fail(f"{path} line {number}: no duty in {line.strip()[:80]}")
    absent = sorted(wanted - set(duty))
    if absent:
        fail(f"{path} gives no activity for {len(absent)} gate enables, first {absent[0]}")
    return duty


def literal(text):
    return f"``{text}``" if text and text != "none" else text


def names(text):
    return ", ".join(literal(item) if " " not in item else item for item in text.split(", "))


def percent(value):
    return f"{100.0 * value:.2f}" if value < 0.01 else f"{100.0 * value:.1f}"


def duty_text(values):
    if not values:
        return ""
    mean = sum(values) / len(values)
    if len(values) == 1:
        return f"{percent(mean)}%"
    return f"{percent(mean)}% ({percent(min(values))} to {percent(max(values))})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="hand-written list of the clock gates, tab separated")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--lef-list", required=True, help="file that lists the kit's LEF files, one a line")
    parser.add_argument("--run", required=True, help="output folder of a sign-off run, which holds activity/")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run-name", help="how the first line names the run, by default its folder")
    args = parser.parse_args()

    rows = read_gates(args.gates)
    activity = Path(args.run) / "activity" / "activity.tcl"
    if not activity.is_file():
        fail(f"no activity file {activity}")
    netlist = read_netlist(args.netlist, read_lef_list(args.lef_list))
    gates = sorted(name for name, (cell, _) in netlist.instances.items() if is_clock_gate(cell))

    # each gate of the netlist in exactly one row
    owner = {}
    for row in rows:
        row["gates"] = [gate for gate in gates if row["pattern"].fullmatch(gate)]
        for gate in row["gates"]:
            if gate in owner:
                fail(f"{gate} matches line {owner[gate]['line']} and line {row['line']} of {args.gates}")
            owner[gate] = row
        if len(row["gates"]) != row["entries"]:
            fail(f"{row['instance']} (line {row['line']}) matches {len(row['gates'])} gates in {netlist.path}, "
                 f"the list says {row['entries']}")
    unlisted = [gate for gate in gates if gate not in owner]
    if unlisted:
        fail(f"{len(unlisted)} gates of {netlist.path} are in no row of {args.gates}, first {unlisted[0]}")

    # flops behind each gate
    traced = {}
    behind = defaultdict(int)
    for flop in flops_of(netlist):
        _, gate = trace_clock(netlist, clock_pin(netlist, flop), flop, traced)
        if gate:
            behind[gate] += 1
    for row in rows:
        wrong = [gate for gate in row["gates"] if behind[gate] != row["flops"]]
        if wrong:
            fail(f"{wrong[0]} drives {behind[wrong[0]]} flops, line {row['line']} of {args.gates} says {row['flops']}"
                 + (f" ({len(wrong)} gates of the row differ)" if len(wrong) > 1 else ""))

    # enable duty at the workload
    enable = {gate: f"{gate}.ENA" for gate in gates}
    duty = read_activity(activity, set(enable.values()))

    lines = [
        f".. generated by make gate-table from {args.gates} and the sign-off run {args.run_name or args.run}; "
        "edit the list, not this file",
        "",
        "Clock gates",
        "===========",
        "",
        f"The netlist holds {len(gates)} clock gates, which clock {sum(behind.values()):,} flops and the macro clock "
        "pins. Each register gate is also open while its domain's synchronized reset is asserted, and every gate "
        "is open while ``scan_en`` is high. The flops are those whose clock pin is reached from the gate's output "
        "through buffers and inverters alone, and they are counted for each gate of a row. The duty is the share "
        "of time that the gate's enable pin is high in the sign-off run's activity at the workload, given for a "
        "row of several gates as the mean and the range.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Gates",
        "     - Register group",
        "     - Flops each",
        "     - Load condition",
        "     - Enable duty",
        "     - Check",
        "     - Status",
    ]
    for row in rows:
        values = [duty[enable[gate]] for gate in row["gates"]]
        cells = [literal(row["instance"]), str(row["entries"]), names(row["group"]), f"{row['flops']:,}",
                 literal(row["load"]), duty_text(values), literal(row["check"]), row["status"]]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")

    Path(args.out).write_text("\n".join(lines))
    print(f"gate_table: {len(rows)} rows, {len(gates)} gates, {sum(behind.values())} flops behind them, "
          f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"gate_table: FAIL, {error}")
        sys.exit(1)
