#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^clkbuf_")
# the resizer names each buffer of a hold repair hold<n>, at the top of the netlist
HOLD_NAME = re.compile(r"^hold\d+$")
# the motion-compensation unit is shown by its cache, fetch unit and lanes; its own registers stay with it
SPLIT_UNITS = {"u_mc": ("u_refcache", "u_fetch", "g_lane")}
NO_UNIT = "(no unit)"
GROUP_ORDER = ["flops", "clock gates", "clock buffers", "hold buffers", "rest"]
TITLES = {"group": "by group", "total": "totals", "unit": "by unit"}
# the run's report keeps full precision, so a sum of the same table agrees to rounding error
MATCH_MW = 0.001
CLOCK_PORTS = ("clk", "cfg_clk")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
AO32_CELL = re.compile(r"^AO32x1_ASAP7_75t_")
# synthesis names a flop that loads on an enable $_DFFE_..., kept as a second opinion beside the netlist's rule
ENABLE_NAME = re.compile(r"\$_S?DFFE_")
UNGATED_HOLD = "ungated, hold multiplexer"
UNGATED_PLAIN = "ungated, no hold multiplexer"
GATED = "behind a gate"
CLASS_ORDER = [UNGATED_HOLD, UNGATED_PLAIN, GATED]
SHOWN_REGISTERS = 40


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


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
    if parts[0] in SPLIT_UNITS and len(parts) > 2 and re.sub(r"\[\d+\]", "", parts[1]) in SPLIT_UNITS[parts[0]]:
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


# netlist and kit

NETLIST_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)(?:\s*(?P<escaped_bit>\[\d+\]))?"
    r"|(?P<name>[A-Za-z_][\w$]*)(?:\s*(?P<bit>\[\d+\]))?"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>\S)")


class Cell:
    def __init__(self, area):
        self.area = area
        self.inputs = []
        self.outputs = []
        self.clocks = []


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.cells = cells


def read_lef(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF file {path}")
        cell = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell, pin = words[1], None
                cells[cell] = Cell(0.0)
            elif cell is None:
                continue
            elif words[0] == "END" and words[1:2] == [cell]:
                cell = pin = None
            elif words[0] == "SIZE" and pin is None:
                cells[cell].area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    cells[cell].inputs.append(pin)
                elif words[1] == "OUTPUT":
                    cells[cell].outputs.append(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                cells[cell].clocks.append(pin)
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
    if not cells:
        fail("the LEF files hold no cell")
    return cells


def read_lef_list(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no LEF list {path}")
    return read_lef([Path(line.strip()) for line in path.read_text().splitlines() if line.strip()])


def read_netlist(path, cells):
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    netlist = Netlist(path, cells)
    tokens = NETLIST_TOKEN.finditer(text)

    def where(match):
        return f"{path} line {text.count(chr(10), 0, match.start()) + 1}"

    def take():
        match = next(tokens, None)
        if match is None:
            fail(f"{path} ends inside a statement")
        value = match.group("escaped")
        if value is not None:
            return value + (match.group("escaped_bit") or ""), match
        value = match.group("name")
        if value is not None:
            return value + (match.group("bit") or ""), match
        return match.group(0), match

    def expect(mark):
        value, match = take()
        if value != mark:
            fail(f"{where(match)}: '{mark}' expected, '{value}' found")

    def number():
        value, match = take()
        if not value.isdigit():
            fail(f"{where(match)}: bit index expected, '{value}' found")
        return int(value)

    modules = 0
    while True:
        match = next(tokens, None)
        if match is None:
            break
        keyword = match.group("name")
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{where(match)}: a second module, the netlist must be flat")
            while take()[0] != ";":
                pass
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            value, match = take()
            bits = [""]
            if value == "[":
                high = number()
                expect(":")
                low = number()
                expect("]")
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                value, match = take()
            while value != ";":
                if value != "," and keyword != "wire":
                    for bit in bits:
                        netlist.ports[value + bit] = keyword
                value, match = take()
        elif keyword == "assign":
            fail(f"{where(match)}: assign statements are not read")
        elif keyword is not None or match.group("escaped") is not None:
            cell = keyword if keyword is not None else match.group("escaped")
            name, _ = take()
            expect("(")
            pins = {}
            value, match = take()
            while value != ")":
                if value == ",":
                    value, match = take()
                    continue
                if value != ".":
                    fail(f"{where(match)}: pin of {name} expected, '{value}' found")
                pin, _ = take()
                expect("(")
                value, match = take()
                if value == "{":
                    parts = []
                    value, match = take()
                    while value != "}":
                        if value != ",":
                            parts.append(value)
                        value, match = take()
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                    expect(")")
                elif value != ")":
                    pins[pin] = value
                    expect(")")
                value, match = take()
            expect(";")
            if name in netlist.instances:
                fail(f"{where(match)}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            fail(f"{where(match)}: statement expected, '{match.group(0)}' found")
    if not netlist.instances:
        fail(f"{path} has no instance")

    # connections
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if unknown:
        fail(f"{len(unknown)} cells of {path} are in no LEF file, first {unknown[0]}")
    for name, (cell, pins) in netlist.instances.items():
        outputs = set(cells[cell].outputs)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in outputs or base in outputs:
                if net in netlist.drivers:
                    fail(f"net {net} of {path} has two drivers, {netlist.drivers[net][0]} and {name}")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (None, port)
    return netlist


def is_clock_gate(cell):
    return bool(CLOCK_GATE.match(cell))


def is_buffer(netlist, cell):
    kind = netlist.cells[cell]
    return len(kind.inputs) == 1 and len(kind.outputs) == 1 and not is_clock_gate(cell)


def flops_of(netlist):
    return sorted(name for name, (cell, _) in netlist.instances.items()
                  if STANDARD_CELL.search(cell) and netlist.cells[cell].clocks and not is_clock_gate(cell))


def clock_pin(netlist, name):
    cell, pins = netlist.instances[name]
    connected = [pin for pin in netlist.cells[cell].clocks if pins.get(pin)]
    if len(connected) != 1:
        fail(f"{name} ({cell}) has {len(connected)} connected clock pins, not 1")
    return pins[connected[0]]


def trace_clock(netlist, net, start, traced):
    # up from a clock pin through buffers and inverters to a clock port, passing at most one gate
    below = []
    above = []
    gate = None
    while net not in traced:
        (above if gate else below).append(net)
        if net not in netlist.drivers:
            fail(f"the clock of {start} cannot be traced: net {net} has no driver")
        name, pin = netlist.drivers[net]
        if name is None:
            if pin not in CLOCK_PORTS:
                fail(f"the clock of {start} cannot be traced: it reaches the port {pin}, "
                     f"not {' or '.join(CLOCK_PORTS)}")
            traced[net] = (pin, None)
            break
        cell, pins = netlist.instances[name]
        if is_clock_gate(cell):
            if gate is not None:
                fail(f"the clock of {start} passes two gates, {gate} and {name}")
            gate = name
            net = clock_pin(netlist, name)
        elif is_buffer(netlist, cell):
            net = pins.get(netlist.cells[cell].inputs[0])
            if net is None:
                fail(f"the clock of {start} cannot be traced: {name} ({cell}) has no input")
        else:
            fail(f"the clock of {start} cannot be traced: net {net} is driven by {name} ({cell}) pin {pin}, "
                 f"not by a buffer, an inverter, a clock gate or a clock port")
    domain, higher = traced[net]
    if gate and higher:
        fail(f"the clock of {start} passes two gates, {gate} and {higher}")
    for seen in above:
        traced[seen] = (domain, higher)
    for seen in below:
        traced[seen] = (domain, gate or higher)
    return domain, gate or higher


def own_nets(netlist, net):
    # the output net and its copies through buffers and at most one inverter
    reached = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, _ in netlist.loads.get(current, []):
            cell, pins = netlist.instances[name]
            if not is_buffer(netlist, cell):
                continue
            inversions = reached[current] + (1 if INVERTER.match(cell) else 0)
            output = pins.get(netlist.cells[cell].outputs[0])
            if inversions <= 1 and output and output not in reached:
                reached[output] = inversions
                pending.append(output)
    return set(reached)


def hold_multiplexer(netlist, name):
    # the first cell of two or more inputs behind D, past buffers, takes the flop's own output
    cell, pins = netlist.instances[name]
    kind = netlist.cells[cell]
    data = pins.get("D")
    outputs = [pins[pin] for pin in kind.outputs if pins.get(pin)]
    if data is None or not outputs:
        return None
    while data in netlist.drivers:
        driver, _ = netlist.drivers[data]
        if driver is None:
            return None
        driver_cell, driver_pins = netlist.instances[driver]
        if is_buffer(netlist, driver_cell) and not INVERTER.match(driver_cell):
            data = driver_pins.get(netlist.cells[driver_cell].inputs[0])
            continue
        if len(netlist.cells[driver_cell].inputs) < 2 or not STANDARD_CELL.search(driver_cell):
            return None
        own = set()
        for output in outputs:
            own |= own_nets(netlist, output)
        taken = {driver_pins.get(pin) for pin in netlist.cells[driver_cell].inputs}
        return driver if taken & own else None
    return None


def register_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# clocking classes

def split_flops(netlist, flops, power):
    traced = {}
    rows = []
    for name in flops:
        domain, gate = trace_clock(netlist, clock_pin(netlist, name), name, traced)
        multiplexer = hold_multiplexer(netlist, name)
        if gate is not None:
            kind = GATED
        elif multiplexer is not None:
            kind = UNGATED_HOLD
        else:
            kind = UNGATED_PLAIN
        rows.append({"flop": name, "domain": domain, "gate": gate, "class": kind, "multiplexer": multiplexer,
                     "named": bool(ENABLE_NAME.search(name)), "power": power[name]})
    return rows, traced


def split_buffers(netlist, buffers, power, traced):
    rows = []
    for name in buffers:
        cell, pins = netlist.instances[name]
        net = pins.get(netlist.cells[cell].inputs[0]) if netlist.cells[cell].inputs else None
        if net is None:
            fail(f"clock buffer {name} ({cell}) has no input")
        domain, gate = trace_clock(netlist, net, name, traced)
        rows.append({"buffer": name, "domain": domain, "gate": gate, "power": power[name]})
    return rows


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def clocking_tables(netlist, instances, groups):
    power = {name: value for name, _, value in instances}
    cells = {name: cell for name, cell, _ in instances}

    # the netlist and the power table must hold the same instances
    only_netlist = sorted(set(netlist.instances) - set(power))
    only_table = sorted(set(power) - set(netlist.instances))
    if only_netlist or only_table:
        parts = []
        if only_netlist:
            parts.append(f"{len(only_netlist)} instances of the netlist are not in the power table, "
                         f"first {only_netlist[0]}")
        if only_table:
            parts.append(f"{len(only_table)} instances of the power table are not in the netlist, "
                         f"first {only_table[0]}")
        fail(f"{netlist.path} does not match the power table: " + "; ".join(parts))
    changed = sorted(name for name, (cell, _) in netlist.instances.items() if cells[name] != cell)
    if changed:
        fail(f"{len(changed)} instances have another cell in {netlist.path} than in the power table, "
             f"first {changed[0]} ({netlist.instances[changed[0]][0]} against {cells[changed[0]]})")

    flops = flops_of(netlist)
    listed = sorted(name for name in groups["sequential"] if STANDARD_CELL.search(cells[name]))
    if flops != listed:
        extra = sorted(set(flops) - set(listed))
        missing = sorted(set(listed) - set(flops))
        fail(f"the netlist has {len(flops)} flops, the clock listing {len(listed)} "
             f"(first difference {(extra or missing)[0]})")
    flop_rows, traced = split_flops(netlist, flops, power)
    buffers = sorted(name for name, cell, _ in instances
                     if STANDARD_CELL.search(cell) and group_of(name, cell, groups) == "clock buffers")
    buffer_rows = split_buffers(netlist, buffers, power, traced)
    gates = sorted(name for name, (cell, _) in netlist.instances.items() if is_clock_gate(cell))
    gate_domains = {gate: trace_clock(netlist, clock_pin(netlist, gate), gate, traced)[0] for gate in gates}
    return flop_rows, buffer_rows, gates, gate_domains


def summary(rows):
    count = len(rows)
    total = sum(row["power"] for row in rows)
    return count, total, (1000.0 * total / count if count else 0.0)


def hold_cells(netlist, flop_rows):
    area = Counter()
    count = Counter()
    total_area = 0.0
    for name, (cell, _) in netlist.instances.items():
        if not STANDARD_CELL.search(cell) or PHYSICAL.match(cell):
            continue
        total_area += netlist.cells[cell].area
        if AO32_CELL.match(cell):
            count[cell] += 1
            area[cell] += netlist.cells[cell].area
    used = Counter(netlist.instances[row["multiplexer"]][0] for row in flop_rows if row["multiplexer"])
    return count, area, total_area, used


def kind_of(cell):
    return STANDARD_CELL.sub("", cell)


def clocking_report(netlist, flop_rows, buffer_rows, gates, gate_domains, csv_path):
    table = []

    def add(kind, name, rows, domain="", klass="", gate="", extra=None):
        count, total, each = summary(rows)
        named = sum(1 for row in rows if row.get("named"))
        held = sum(1 for row in rows if row.get("multiplexer"))
        table.append([kind, name, domain, klass, gate, count, total, each, held, named] + (extra or ["", ""]))

    by_class = defaultdict(list)
    for row in flop_rows:
        by_class[row["class"]].append(row)
    for klass in CLASS_ORDER:
        add("class", klass, by_class[klass], klass=klass)
    add("class", "flops", flop_rows)

    for domain in CLOCK_PORTS:
        for klass in CLASS_ORDER:
            rows = [row for row in by_class[klass] if row["domain"] == domain]
            if rows:
                add("domain", domain, rows, domain=domain, klass=klass)

    by_unit = defaultdict(list)
    for row in flop_rows:
        by_unit[(unit_of(row["flop"]), row["class"])].append(row)
    for (unit, klass), rows in sorted(by_unit.items(), key=lambda item: (item[0][0] == NO_UNIT, item[0][0],
                                                                          CLASS_ORDER.index(item[0][1]))):
        add("unit", unit, rows, klass=klass)

    # gates, each with the clock buffers below it
    below = defaultdict(list)
    for row in buffer_rows:
        below[row["gate"]].append(row)
    behind = defaultdict(list)
    for row in flop_rows:
        if row["gate"]:
            behind[row["gate"]].append(row)
    for gate in gates:
        count, total, _ = summary(below[gate])
        add("gate", gate, behind[gate], domain=gate_domains[gate], klass=GATED, gate=gate, extra=[count, total])
    for domain in CLOCK_PORTS:
        rows = [row for row in below[None] if row["domain"] == domain]
        count, total, _ = summary(rows)
        table.append(["tree", f"ungated {domain} tree", domain, "", "", "", "", "", "", "", count, total])
    rows = [row for gate in gates for row in below[gate]]
    count, total, _ = summary(rows)
    table.append(["tree", "below the gates", "", "", "", "", "", "", "", "", count, total])

    by_register = defaultdict(list)
    for row in flop_rows:
        by_register[(register_of(row["flop"]), row["gate"] or "", row["domain"], row["class"])].append(row)
    for (register, gate, domain, klass), rows in sorted(by_register.items()):
        add("register", register, rows, domain=domain, klass=klass, gate=gate)

    # printed tables
    heading = f"{'':58s} {'flops':>7s} {'mW':>8s} {'uW each':>8s} {'hold mux':>8s} {'enable':>7s}"

    def show(row):
        kind, name, domain, klass, gate, count, total, each, held, named = row[:10]
        print(f"{name:58s} {count:7d} {total:8.3f} {each:8.3f} {held:8d} {named:7d}")

    print("\nflops by clocking class (hold mux: by the netlist's rule; enable: named as enable flops by synthesis)")
    print(heading)
    for row in table:
        if row[0] == "class":
            show(row)
    print("\nby clock domain")
    print(heading)
    for row in table:
        if row[0] == "domain":
            show(row[:1] + [f"{row[2]}, {row[3]}"] + row[2:])
    print("\nby unit")
    print(heading)
    for row in table:
        if row[0] == "unit":
            show(row[:1] + [f"{row[1]}, {row[3]}"] + row[2:])

    print("\nby gate, generate loops together")
    print(f"{'':58s} {'gates':>5s} {'flops':>7s} {'mW':>8s} {'hold mux':>8s} {'buffers':>7s} {'buf mW':>8s}")
    collapsed = defaultdict(lambda: [0, 0, 0.0, 0, 0, 0.0])
    for row in table:
        if row[0] == "gate":
            entry = collapsed[collapse(row[1])]
            entry[0] += 1
            entry[1] += row[5]
            entry[2] += row[6]
            entry[3] += row[8]
            entry[4] += row[10]
            entry[5] += row[11]
    for name, (number, count, total, held, buffers, buffer_mw) in sorted(collapsed.items()):
        print(f"{name:58s} {number:5d} {count:7d} {total:8.3f} {held:8d} {buffers:7d} {buffer_mw:8.3f}")

    print("\nclock buffers")
    print(f"{'':58s} {'buffers':>7s} {'mW':>8s}")
    for row in table:
        if row[0] == "tree":
            print(f"{row[1]:58s} {row[10]:7d} {row[11]:8.3f}")

    registers = sorted((row for row in table if row[0] == "register"), key=lambda row: -row[6])
    print(f"\nregister groups, the {min(SHOWN_REGISTERS, len(registers))} of {len(registers)} that draw most")
    print(f"{'':40s} {'clock':36s} {'class':6s} {'flops':>6s} {'mW':>7s} {'uW each':>7s} {'hold':>5s} {'enable':>6s}")
    for _, name, domain, klass, gate, count, total, each, held, named, *_ in registers[:SHOWN_REGISTERS]:
        clock = gate.removesuffix(".icg") if gate else domain
        short = {UNGATED_HOLD: "hold", UNGATED_PLAIN: "plain", GATED: "gated"}[klass]
        print(f"{name:40s} {clock:36s} {short:6s} {count:6d} {total:7.3f} {each:7.3f} {held:5d} {named:6d}")

    count, area, total_area, used = hold_cells(netlist, flop_rows)
    print("\nAO32x1 cells")
    for cell in sorted(count):
        print(f"{cell:58s} {count[cell]:7d} {area[cell]:10.2f} um2, {used[cell]} of them hold multiplexers")
    all_count = sum(count.values())
    all_area = sum(area.values())
    share = 100.0 * all_area / total_area if total_area else 0.0
    print(f"{'AO32x1 together':58s} {all_count:7d} {all_area:10.2f} um2, {share:.1f}% of {total_area:.1f} um2 "
          f"of standard cells without fill and taps")
    kinds = Counter()
    for cell, number in used.items():
        kinds[kind_of(cell)] += number
    print(f"hold multiplexers by cell: {sum(kinds.values())}, " +
          ", ".join(f"{kind} {number}" for kind, number in kinds.most_common()))
    for cell in sorted(count):
        table.append(["ao32", cell, "", "", "", count[cell], "", "", used[cell], "", "", "", f"{area[cell]:.4f}"])
    table.append(["ao32", "standard cells without fill and taps", "", "", "", "", "", "", "", "", "", "",
                  f"{total_area:.4f}"])

    if csv_path:
        with open(csv_path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "name", "domain", "class", "gate", "flops", "power_mw", "uw_each", "hold_mux",
                             "enable_named", "buffers", "buffers_mw", "area_um2"])
            for row in table:
                row = row + [""] * (13 - len(row))
                writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])
        print(f"\npower_groups: wrote {csv_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run, which holds power/")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--limits", help="limits file whose [power] macro_mw the run added to each macro")
    source.add_argument("--added", nargs="+", metavar="CELL=MW", help="the same figures, given by hand")
    parser.add_argument("--csv", help="write the figures to this CSV file as well")
    parser.add_argument("--netlist", help="placed or routed netlist of the run's layout, for the flops' clocking")
    parser.add_argument("--lef-list", help="file that lists the kit's LEF files, one a line")
    parser.add_argument("--clocking-csv", help="write the clocking tables to this CSV file as well")
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.lef_list):
        parser.error("--netlist and --lef-list go together")

    run = Path(args.run)
    instances = read_instances(run / "power" / "instances.tsv")
    groups, clocks = read_clocks(run / "power" / "clocks.log")

    names = {name for name, _, _ in instances}
    unknown = sorted((groups["sequential"] | groups["clock"]) - names)
    if unknown:
        fail(f"{len(unknown)} instances of clocks.log are not in instances.tsv, first {unknown[0]}")

    clocking = None
    if args.netlist:
        netlist = read_netlist(args.netlist, read_lef_list(args.lef_list))
        clocking = clocking_tables(netlist, instances, groups)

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

    if clocking:
        print(f"\npower_groups: clocking of the flops traced in {netlist.path}")
        clocking_report(netlist, *clocking, args.clocking_csv)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_groups: FAIL, {error}")
        sys.exit(1)
