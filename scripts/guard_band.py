#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_timing_model import Fault, read_model  # noqa: E402


def parse_arc(text):
    fields = text.split(":")
    if len(fields) != 5 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
        raise Fault(f"guard-band {text!r} is not CORNER:PORT:setup|hold:rise|fall:PS")
    try:
        value = float(fields[4])
    except ValueError:
        raise Fault(f"guard-band {text!r} has no figure in ps")
    return fields[0], fields[1], fields[2], fields[3], value


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Fault(f"group at offset {start} is not closed")


def shift_values(table, value):
    match = re.search(r"values\((.*?)\);", table, re.S)
    if not match:
        raise Fault("constraint table has no values")

    def shifted(number):
        return f"{float(number.group(0)) + value:.2f}".rstrip("0").rstrip(".")

    body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shifted, match.group(1))
    return table[:match.start(1)] + body + table[match.end(1):]


# each arc's constraint table is raised by its figure, and the timing group says so
def apply(text, arcs):
    for port, check, edge, value in arcs:
        pins = [match.start() for match in re.finditer(rf'\bpin\("?{re.escape(port)}"?\)\s*{{', text)]
        if len(pins) != 1:
            raise Fault(f"{len(pins)} pins {port} in the model")
        pin_end = group_end(text, pins[0])
        found = 0
        for timing in re.finditer(r"\btiming\(\)\s*{", text[pins[0]:pin_end]):
            start = pins[0] + timing.start()
            end = group_end(text, start)
            group = text[start:end]
            if not re.search(rf"timing_type\s*:\s*{check}_rising\s*;", group):
                continue
            table = re.search(rf"\b{edge}_constraint\([^)]*\)\s*{{", group)
            if not table:
                continue
            table_start = table.start()
            table_end = group_end(group, table_start)
            raised = shift_values(group[table_start:table_end], value)
            note = f"/* guard-band {value:+.2f} ps, make handoff */\n        "
            group = group[:table_start] + note + raised + group[table_end:]
            text = text[:start] + group + text[end:]
            pin_end += len(group) - (end - start)
            found += 1
        if found != 1:
            raise Fault(f"{found} {check} tables of {port} for the data {edge} edge, not one")
    return text


# shortfall of the written model against the block's own setup across the model's table
def shortfall(args):
    rows = []
    for corner, liberty, figures in args.corner:
        pins = read_model(liberty, args.design)
        lines = Path(figures).read_text().splitlines()
        if not lines or lines[0] != f"corner {corner}" or lines[-1] != "end":
            raise Fault(f"{figures} holds no complete figures of corner {corner}")
        for number, line in enumerate(lines[1:-1], 2):
            match = re.fullmatch(r"setup (\S+) (rise|fall) ([\d.]+) ([\d.]+) (-?[\d.]+)", line)
            if not match:
                raise Fault(f"{figures} line {number}: cannot read {line!r}")
            port, edge = match.group(1), match.group(2)
            clock_slew, data_slew, design = (float(match.group(n)) for n in (3, 4, 5))
            timings = [timing for timing in pins.get(port, {}).get("timing", []) if timing["type"] == "setup_rising"]
            if len(timings) != 1 or f"{edge}_constraint" not in timings[0]["tables"]:
                raise Fault(f"{liberty} has no single setup table of {port} for the {edge} edge")
            model = timings[0]["tables"][f"{edge}_constraint"].at(
                related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
            rows.append((corner, port, edge, clock_slew, data_slew, model, design, design - model))

    with open(args.report, "w") as report:
        report.write("corner,port,edge,clock_slew,data_slew,model,design,shortfall\n")
        for row in rows:
            report.write("{},{},{},{},{},{:.3f},{:.3f},{:+.3f}\n".format(*row))

    print(f"{'corner':6s} {'port':16s} {'edge':4s} {'at 0 ps':>8s} {'least':>8s} {'most':>8s}  most above 0 ps")
    for key in sorted({row[:3] for row in rows}):
        group = [row for row in rows if row[:3] == key]
        at_zero = [row[7] for row in group if row[3] == 0 and row[4] == 0]
        if len(at_zero) != 1:
            raise Fault(f"no figure of {' '.join(key)} at zero slew")
        least = min(group, key=lambda row: row[7])
        most = max(group, key=lambda row: row[7])
        print(f"{key[0]:6s} {key[1]:16s} {key[2]:4s} {at_zero[0]:8.3f} {least[7]:8.3f} {most[7]:8.3f}  "
              f"{most[7] - at_zero[0]:+.3f} (clock {most[3]:g} ps, data {most[4]:g} ps)")


# the table's slews and the midpoints between them, as clock and data lists
def points(args):
    pins = read_model(args.lib, args.design)
    timings = [timing for timing in pins.get(args.port, {}).get("timing", []) if timing["type"] == "setup_rising"]
    if len(timings) != 1 or "rise_constraint" not in timings[0]["tables"]:
        raise Fault(f"{args.lib} has no single setup table of {args.port}")
    table = timings[0]["tables"]["rise_constraint"]
    for variable, index in zip(table.variables, table.indexes):
        between = [(low + high) / 2 for low, high in zip(index, index[1:])]
        print(variable, " ".join(f"{value:g}" for value in sorted(index + between)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    applying = commands.add_parser("apply", help="raise the guarded constraint tables of one corner's model")
    applying.add_argument("--lib", required=True)
    applying.add_argument("--out", required=True)
    applying.add_argument("--corner", required=True)
    applying.add_argument("--arc", nargs="*", default=[], metavar="CORNER:PORT:CHECK:EDGE:PS")
    measuring = commands.add_parser("shortfall", help="the model's setup against the block's across its table")
    measuring.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FIGURES"))
    measuring.add_argument("--design", default="mbr")
    measuring.add_argument("--report", required=True)
    listing = commands.add_parser("points", help="slews of a port's setup table and the midpoints between them")
    listing.add_argument("--lib", required=True)
    listing.add_argument("--port", required=True)
    listing.add_argument("--design", default="mbr")
    args = parser.parse_args()

    try:
        if args.command == "apply":
            arcs = [parse_arc(item) for item in args.arc]
            text = apply(Path(args.lib).read_text(), [arc[1:] for arc in arcs if arc[0] == args.corner])
            Path(args.out).write_text(text)
            for corner, port, check, edge, value in arcs:
                if corner == args.corner:
                    print(f"guard_band: {corner} {check} {port} data {edge} {value:+.2f} ps")
        elif args.command == "points":
            points(args)
        else:
            shortfall(args)
    except (Fault, OSError) as error:
        print(f"guard_band: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
