#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TIMING_TYPES = {
    "setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path",
    "min_pulse_width", "minimum_period",
}


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# liberty reading
def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_statements(items, index, parent):
    while index < len(items):
        word, line = items[index]
        if word == "}":
            return index + 1
        if index + 1 >= len(items):
            raise Fault(f"line {line}: statement {word} cut short")
        mark = items[index + 1][0]
        if mark == ":":
            value = []
            index += 2
            while index < len(items) and items[index][0] != ";":
                value.append(unquote(items[index][0]))
                index += 1
            if index >= len(items) or len(value) != 1:
                raise Fault(f"line {line}: attribute {word} has no single value ending in ';'")
            parent.attributes[word] = value[0]
            index += 1
        elif mark == "(":
            args = []
            index += 2
            while index < len(items) and items[index][0] != ")":
                if items[index][0] != ",":
                    args.append(unquote(items[index][0]))
                index += 1
            index += 1
            if index >= len(items):
                raise Fault(f"line {line}: {word} cut short")
            if items[index][0] == "{":
                group = Group(word, args, line)
                parent.groups.append(group)
                index = parse_statements(items, index + 1, group)
            elif items[index][0] == ";":
                parent.complex.append((word, args))
                index += 1
            else:
                raise Fault(f"line {line}: {word}(...) is followed by {items[index][0]!r}")
        else:
            raise Fault(f"line {line}: cannot read statement starting {word!r} {mark!r}")
    if parent.kind != "file":
        raise Fault(f"line {parent.line}: group {parent.kind} is not closed")
    return index


def read_liberty(path):
    root = Group("file", [], 0)
    items = tokens(Path(path).read_text())
    if parse_statements(items, 0, root) != len(items):
        raise Fault("a '}' closes no group")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise Fault("the file does not hold exactly one library")
    return libraries[0]


def numbers(text):
    try:
        return [float(word) for word in text.replace(" ", "").split(",") if word != ""]
    except ValueError:
        raise Fault(f"not a list of numbers: {text!r}")


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else ""
        if name == "scalar":
            self.variables, self.indexes = [], []
        elif name in templates:
            self.variables, self.indexes = [list(part) for part in templates[name]]
        else:
            raise Fault(f"line {group.line}: table template {name!r} is not defined")
        values = []
        for attribute, args in group.complex:
            match = re.fullmatch(r"index_([123])", attribute)
            if match:
                self.indexes[int(match.group(1)) - 1] = numbers(",".join(args))
            elif attribute == "values":
                values = [numbers(row) for row in args]
            else:
                raise Fault(f"line {group.line}: unknown table attribute {attribute}")
        self.line = group.line
        if len(self.variables) == 0:
            ok = len(values) == 1 and len(values[0]) == 1
        elif len(self.variables) == 1:
            ok = len(values) == 1 and len(values[0]) == len(self.indexes[0])
        elif len(self.variables) == 2:
            ok = len(values) == len(self.indexes[0]) and all(len(row) == len(self.indexes[1]) for row in values)
        else:
            ok = False
        if not ok:
            raise Fault(f"line {group.line}: table values do not fit its indexes")
        self.values = values

    def at(self, **point):
        if set(point) != set(self.variables):
            raise Fault(f"line {self.line}: table of {self.variables} looked up by {sorted(point)}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


# Linear between the two nearest index points, and along the end segment outside the index, as a
# static timing analysis does.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_model(path, design):
    library = read_liberty(path)
    if library.attribute("time_unit") != "1ps":
        raise Fault(f"time unit {library.attribute('time_unit')}, not 1ps")
    if ("capacitive_load_unit", ["1", "fF"]) not in library.complex:
        raise Fault("capacitive load unit is not 1 fF")

    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attribute(f"variable_{n}") for n in (1, 2, 3) if group.attribute(f"variable_{n}")]
        indexes = [None] * len(variables)
        for attribute, args in group.complex:
            match = re.fullmatch(r"index_([123])", attribute)
            if not match or int(match.group(1)) > len(variables):
                raise Fault(f"line {group.line}: unknown template attribute {attribute}")
            indexes[int(match.group(1)) - 1] = numbers(",".join(args))
        templates[group.args[0]] = (variables, indexes)

    cells = library.children("cell")
    if len(cells) != 1 or cells[0].args != [design]:
        raise Fault(f"the library does not hold exactly one cell {design}")
    cell = cells[0]

    pins = {}
    groups = list(cell.groups)
    while groups:
        group = groups.pop(0)
        if group.kind == "bus":
            if any(child.kind != "pin" for child in group.groups):
                raise Fault(f"line {group.line}: bus {group.args[0]} holds more than pins")
            groups.extend(group.children("pin"))
        elif group.kind == "pg_pin":
            pins[group.args[0]] = {"direction": group.attribute("pg_type"), "timing": []}
        elif group.kind == "pin":
            pin = {
                "direction": group.attribute("direction"),
                "capacitance": float(group.attribute("capacitance", "nan")),
                "timing": [],
            }
            for timing in group.groups:
                if timing.kind == "internal_power":
                    continue
                if timing.kind != "timing":
                    raise Fault(f"line {timing.line}: unknown group {timing.kind} in pin {group.args[0]}")
                kind = timing.attribute("timing_type")
                if kind not in TIMING_TYPES:
                    raise Fault(f"line {timing.line}: timing type {kind} is not handled")
                tables = {}
                for table in timing.groups:
                    if table.kind not in TABLES:
                        raise Fault(f"line {table.line}: unknown table {table.kind}")
                    tables[table.kind] = Table(table, templates)
                pin["timing"].append({"type": kind, "related": timing.attribute("related_pin"), "tables": tables,
                                      "line": timing.line, "used": False})
            pins[group.args[0]] = pin
        elif group.kind not in ("leakage_power",):
            raise Fault(f"line {group.line}: unknown group {group.kind} in cell {design}")
    return pins


# figures of the timing run
FIGURE_LINES = {
    "corner": r"corner (\w+)",
    "clock": r"clock (\S+) (\S+)",
    "port": r"port (\S+) (input|output|power|ground|bidirect)",
    "slew": r"slew (\S+) (-?[\d.]+) (-?[\d.]+)",
    "clock_pin": r"clock_pin (\S+) (-?[\d.]+)",
    "insertion": r"insertion (\S+) (rise|fall) (max|min) (-?[\d.]+) (\d+)",
    "setup": r"setup (\S+) (\S+) (rise|fall) (-?[\d.]+) (\S+)",
    "hold": r"hold (\S+) (\S+) (rise|fall) (-?[\d.]+) (\S+)",
    "load": r"load (\S+) (-?[\d.]+) (-?[\d.]+)",
    "output": r"output (\S+) (\S+) (rise|fall) (max|min) (-?[\d.]+)",
    "through": r"through (\S+) (\S+) (max|min)",
    "end": r"end",
}


def read_figures(path):
    figures = {kind: [] for kind in FIGURE_LINES}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = re.fullmatch(FIGURE_LINES.get(kind, r"(?!)"), line)
        if not match:
            raise Fault(f"{path} line {number}: cannot read {line!r}")
        figures[kind].append(match.groups())
    if len(figures["end"]) != 1 or lines[-1] != "end":
        raise Fault(f"{path} is cut short")
    return figures


# design-wide cell derates
def read_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*", line)
        if match:
            if match.group(1) in derates:
                raise Fault(f"{path} sets the {match.group(1)} cell derate twice")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Fault(f"{path} has no design-wide early and late cell derate")
    return derates


def compare(corner, liberty, figures_path, derates, args):
    pins = read_model(liberty, args.design)
    figures = read_figures(figures_path)
    if figures["corner"] != [(corner,)]:
        raise Fault(f"{figures_path} holds no figures of corner {corner}")
    waived = {tuple(item.split(":")) for item in args.waive}
    guards = {tuple(item.split(":")[1:4]) for item in args.guard if item.split(":")[0] == corner}
    used_guards = set(guards)
    rows = []
    faults = []

    # ports on both sides
    ports = {name: direction for name, direction in figures["port"]}
    for name in sorted(set(ports) | set(pins)):
        if name not in pins:
            faults.append(f"port {name} is missing from the model")
        elif name not in ports:
            faults.append(f"pin {name} of the model is no port of the design")
        else:
            direction = {"primary_power": "power", "primary_ground": "ground"}.get(pins[name]["direction"], pins[name]["direction"])
            if direction != ports[name]:
                faults.append(f"port {name} is {ports[name]}, the model has {direction}")
    if figures["through"]:
        faults.append(f"{len(figures['through'])} paths from an input to an output, which the model does not hold")

    clocks = dict(figures["clock"])
    clock_ports = set(clocks.values())
    slews = {name: (float(rise), float(fall)) for name, rise, fall in figures["slew"]}
    missing_slew = sorted(name for name, direction in ports.items() if direction == "input" and name not in slews)
    if missing_slew:
        raise Fault(f"no slew for inputs {' '.join(missing_slew[:5])}")

    def row(kind, name, detail, model, measured, tolerance, guarded=False):
        difference = model - measured
        if guarded:
            good = 0 <= difference <= args.guard_margin + tolerance
            kind = f"{kind} guarded"
        else:
            good = abs(difference) <= tolerance
        rows.append((kind, name, detail, model, measured, difference, good))
        if not good:
            faults.append(f"{kind} {name} {detail}: model {model:.2f}, design {measured:.2f}, off by {difference:+.2f}")

    def timing_of(name, kinds, related=None):
        pin = pins.get(name)
        if not pin:
            return []
        found = [timing for timing in pin["timing"] if timing["type"] in kinds and (related is None or timing["related"] == related)]
        for timing in found:
            timing["used"] = True
        return found

    edge_slew = {"rise": 0, "fall": 1}

    # inputs
    for check in ("setup", "hold"):
        measured = {(name, clock, edge): float(value) for name, clock, edge, value, _ in figures[check]}
        modelled = {}
        for name, direction in ports.items():
            if direction != "input" or name in clock_ports or name not in pins:
                continue
            for timing in timing_of(name, {f"{check}_rising"}):
                clock = timing["related"]
                if clock not in clocks:
                    faults.append(f"{check} of {name} is related to {clock}, which is no clock")
                    continue
                for edge in ("rise", "fall"):
                    table = timing["tables"].get(f"{edge}_constraint")
                    if table is None:
                        continue
                    value = table.at(
                        related_pin_transition=slews[clocks[clock]][0],
                        constrained_pin_transition=slews[name][edge_slew[edge]],
                    )
                    if (name, clock, edge) in modelled:
                        faults.append(f"{check} {name} {clock} {edge} is modelled twice")
                    modelled[(name, clock, edge)] = value
        for key in sorted(set(measured) | set(modelled)):
            name, clock, edge = key
            if (name, check) in waived:
                if key in measured or key not in modelled:
                    faults.append(f"{check} {name} is waived, but the design times it or the model lacks it")
                continue
            if key not in modelled:
                faults.append(f"{check} {name} {clock} {edge} is missing from the model")
            elif key not in measured:
                faults.append(f"{check} {name} {clock} {edge} of the model has no path in the design")
            else:
                guarded = (name, check, edge) in guards
                used_guards.discard((name, check, edge))
                row(check, name, f"{clock} {edge}", modelled[key], measured[key], args.tolerance, guarded)
        for name, waived_check in waived:
            if waived_check == check and not any(key[0] == name for key in modelled):
                faults.append(f"{check} {name} is waived, but the model has no such arc")

    for name, check, edge in sorted(used_guards):
        faults.append(f"guarded {check} {name} {edge} has no arc in the model or no path in the design")

    # outputs
    # The model's delays carry no derate, since a top-level analysis applies its own cell derate to
    # them, so they are compared at the constraints' derate. Its early and late groups of one arc are
    # told apart by value, as an analysis reads them, and the load is the pin's own capacitance plus
    # the port's external load, as the top level adds them.
    loads = {name: (float(external), float(internal)) for name, external, internal in figures["load"]}
    measured = {(name, clock, edge, analysis): float(value) for name, clock, edge, analysis, value in figures["output"]}
    modelled = {}
    for name, direction in ports.items():
        if direction != "output" or name not in pins:
            continue
        if name not in loads:
            raise Fault(f"no load for output {name}")
        external, internal = loads[name]
        row("output pin capacitance", name, "", pins[name]["capacitance"], internal, args.capacitance_tolerance)
        by_clock = {}
        for timing in timing_of(name, {"rising_edge"}):
            by_clock.setdefault(timing["related"], []).append(timing)
        for clock, timings in by_clock.items():
            if clock not in clocks:
                faults.append(f"clock to output of {name} is related to {clock}, which is no clock")
                continue
            for edge in ("rise", "fall"):
                values = []
                for timing in timings:
                    table = timing["tables"].get(f"cell_{edge}")
                    if table is None:
                        continue
                    values.append(table.at(
                        input_net_transition=slews[clocks[clock]][0],
                        total_output_net_capacitance=pins[name]["capacitance"] + external,
                    ))
                if values:
                    modelled[(name, clock, edge, "max")] = max(values) * derates["late"]
                    modelled[(name, clock, edge, "min")] = min(values) * derates["early"]
    for key in sorted(set(measured) | set(modelled)):
        name, clock, edge, analysis = key
        if key not in modelled:
            faults.append(f"clock to output {name} {clock} {edge} {analysis} is missing from the model")
        elif key not in measured:
            faults.append(f"clock to output {name} {clock} {edge} {analysis} of the model has no path in the design")
        else:
            row("clock to output", name, f"{clock} {edge} {analysis}", modelled[key], measured[key], args.tolerance)

    # clock pins
    for name, capacitance in figures["clock_pin"]:
        row("clock pin capacitance", name, "", pins.get(name, {}).get("capacitance", float("nan")), float(capacitance),
            args.capacitance_tolerance)
    insertion = {(clock, edge, analysis): float(value) for clock, edge, analysis, value, _ in figures["insertion"]}
    for clock, source in clocks.items():
        for analysis in ("max", "min"):
            timings = timing_of(source, {f"{analysis}_clock_tree_path"})
            for edge in ("rise", "fall"):
                derate = derates["late" if analysis == "max" else "early"]
                tables = [timing["tables"][f"cell_{edge}"] for timing in timings if f"cell_{edge}" in timing["tables"]]
                if len(tables) != 1 or (clock, edge, analysis) not in insertion:
                    faults.append(f"insertion delay {clock} {edge} {analysis}: {len(tables)} in the model, "
                                  f"{int((clock, edge, analysis) in insertion)} in the design")
                    continue
                value = tables[0].at(input_net_transition=slews[source][edge_slew[edge]]) * derate
                row("insertion delay", clock, f"{edge} {analysis}", value, insertion[(clock, edge, analysis)], args.tolerance)

    # Pulse width and period limits at the clock pins are left to the top level's own checks.
    for name, pin in pins.items():
        for timing in pin["timing"]:
            if timing["used"] or (name in clock_ports and timing["type"] in ("min_pulse_width", "minimum_period")):
                continue
            faults.append(f"{timing['type']} of {name} at line {timing['line']} is compared with nothing")
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FIGURES"),
                        help="a corner's model and the figures of its timing run")
    parser.add_argument("--sdc", required=True, help="constraints the views were written from")
    parser.add_argument("--design", default="mbr")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="fF")
    parser.add_argument("--waive", nargs="*", default=[], help="PORT:setup or PORT:hold arcs that the SDC waives")
    parser.add_argument("--guard", nargs="*", default=[], metavar="CORNER:PORT:CHECK:EDGE:PS",
                        help="arcs whose tables carry a guard-band, which must leave them pessimistic")
    parser.add_argument("--guard-margin", type=float, default=0.0, help="ps the guard-band adds over the shortfall")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    try:
        derates = read_derates(args.sdc)
        for corner, liberty, figures in args.corner:
            corner_rows, corner_faults = compare(corner, liberty, figures, derates, args)
            rows.extend((corner,) + row for row in corner_rows)
            faults.extend(f"{corner} {fault}" for fault in corner_faults)
    except (Fault, OSError, ValueError) as error:
        print(f"check_timing_model: FAIL, {error}")
        sys.exit(1)

    with open(args.report, "w") as report:
        report.write("corner,kind,port,arc,model,design,difference,within\n")
        for corner, kind, port, detail, model, measured, difference, good in rows:
            report.write(f"{corner},{kind},{port},{detail},{model:.3f},{measured:.3f},{difference:+.3f},{'yes' if good else 'NO'}\n")
        for fault in faults:
            report.write(f"fault,{fault}\n")

    worst = {}
    for corner, kind, port, detail, model, measured, difference, good in rows:
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{corner} {port}")
    units = {"output pin capacitance": "fF", "clock pin capacitance": "fF"}
    corners = "/".join(corner for corner, _, _ in args.corner)
    if faults:
        print(f"check_timing_model: FAIL, {corners}, {len(faults)} faults, first: {faults[0]} (see {args.report})")
        sys.exit(1)
    summary = ", ".join(f"{kind} {value:+.2f} {units.get(kind, 'ps')} ({where})" for kind, (value, where) in worst.items())
    print(f"check_timing_model: PASS, {corners}, {len(rows)} figures within {args.tolerance} ps and "
          f"{args.capacitance_tolerance} fF, worst {summary}")


if __name__ == "__main__":
    main()
