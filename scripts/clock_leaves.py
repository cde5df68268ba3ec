#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

FETCH_GROUPS = ["u_mc.u_fetch.buffer_data[", "u_mc.u_fetch.low_half["]

# output pins of the kit's cells that can drive a clock net
DRIVING_PINS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L")

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
INPUT = re.compile(r"^[ \t]*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


class Fault(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise Fault(f"netlist {path} is missing or empty")
        text = path.read_text()

        self.cells = {}
        self.clock_pins = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        self.buffers = set()
        self.inputs = set()
        for match in INPUT.finditer(text):
            high, low, name = match.groups()
            name = plain(name)
            if high is None:
                self.inputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.inputs.add(f"{name}[{bit}]")

        for match in STATEMENT.finditer(text):
            cell, name, body = match.groups()
            if cell == "module":
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            if "CLK" in pins:
                self.clock_pins[name] = pins["CLK"]
            for pin in DRIVING_PINS:
                if pins.get(pin):
                    self.outputs.setdefault(name, {})[pin] = pins[pin]
                    self.drivers.setdefault(pins[pin], []).append(name)
            for pin, net in pins.items():
                if net and pin not in DRIVING_PINS:
                    self.loads.setdefault(net, []).append((name, pin))
            if set(pins) == {"A", "Y"}:
                self.buffers.add(name)
        if not self.cells:
            raise Fault(f"no instances in {path}")

    def is_gate(self, name):
        return "GCLK" in self.outputs.get(name, {})

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise Fault(f"net {net} has {len(found)} drivers: {', '.join(found)}")
        if found:
            return found[0]
        if net in self.inputs:
            return net
        raise Fault(f"net {net} has no driver in the netlist")


def read_rows(path, kinds):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Fault(f"timing file {path} is missing or empty")
    rows = {kind: [] for kind in kinds}
    ended = False
    with path.open() as lines:
        for line in lines:
            kind, _, rest = line.rstrip("\n").partition("\t")
            if kind in rows:
                rows[kind].append(rest.split("\t"))
            elif kind == "end":
                ended = True
    # the sign-off writes the end row last, so a file without it was cut short
    if not ended:
        raise Fault(f"{path} has no end row")
    return rows


def sign_off_cells(rows, path):
    cells = {}
    for fields in rows:
        if len(fields) < 2:
            raise Fault(f"{path}: cell row {fields[:3]} has no instances")
        for name in fields[2:]:
            cells[name] = fields[0]
    return cells


def nanoseconds(text, what):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Fault(f"{what}: no time in '{text}'")
    return value


def register_arrivals(netlist, rows, clock, path):
    macro_pins = set()
    for fields in rows["macro_pin"]:
        if len(fields) != 1:
            raise Fault(f"{path}: macro_pin row {fields} is not one pin")
        macro_pins.add(fields[0])

    arrivals = {}
    left_out = {"macro": 0, "gate": 0}
    for fields in rows["sink"]:
        if len(fields) != 3:
            raise Fault(f"{path}: sink row {fields} has {len(fields)} fields, not 3")
        if fields[0] != clock:
            continue
        pin = fields[1]
        if pin in macro_pins:
            left_out["macro"] += 1
            continue
        instance, _, name = pin.rpartition("/")
        if instance not in netlist.cells:
            raise Fault(f"sink {pin} is not in the netlist")
        if netlist.is_gate(instance):
            left_out["gate"] += 1
            continue
        if name != "CLK" or instance not in netlist.clock_pins:
            raise Fault(f"sink {pin} is no register clock pin of the netlist")
        if instance in arrivals:
            raise Fault(f"{path} has two sink rows of {clock} at {pin}")
        arrivals[instance] = nanoseconds(fields[2], f"sink {pin}") * 1000.0
    if not arrivals:
        raise Fault(f"no register sinks of {clock} in {path}")
    return arrivals, left_out


def reference_row(rows, clock, path):
    found = []
    for fields in rows["reference"]:
        if len(fields) != 3:
            raise Fault(f"{path}: reference row {fields} has {len(fields)} fields, not 3")
        if fields[0] == clock:
            found.append((fields[1], nanoseconds(fields[2], f"reference {fields[1]}") * 1000.0))
    if len(found) != 1:
        raise Fault(f"{path} has {len(found)} reference rows for {clock}, not 1")
    return found[0]


HEADER = f"  {'leaf':28s} {'cell':22s} {'registers':>9s} {'group':>6s} {'mean':>8s} {'min':>8s} {'max':>8s}"


def leaf_line(leaf, entry):
    return (f"  {leaf:28s} {entry['cell']:22s} {entry['registers']:9d} {entry['group']:6d} {entry['mean']:+8.2f} "
            f"{entry['min']:+8.2f} {entry['max']:+8.2f}")


def check(args):
    netlist = Netlist(args.netlist)
    rows = read_rows(args.timing, ("sink", "reference", "macro_pin", "cell"))
    cells = sign_off_cells(rows["cell"], args.timing)
    arrivals, left_out = register_arrivals(netlist, rows, args.clock, args.timing)
    low, high = args.band

    # clock mean against the sign-off's reference
    mean = sum(arrivals.values()) / len(arrivals)
    pin, reference = reference_row(rows, args.clock, args.timing)
    print(f"clock {args.clock}: {len(arrivals)} registers counted, the sign-off's sink rows of {args.clock} whose pin "
          f"is the CLK pin of a register ({left_out['macro']} macro clock pins and {left_out['gate']} clock gate "
          "pins left out)")
    print(f"  mean of the registers' arrivals  {mean:9.3f} ps")
    print(f"  reference row ({pin})  {reference:9.3f} ps, {reference - mean:+.3f} ps from the mean")
    if abs(reference - mean) > 0.05:
        raise Fault(f"the registers' mean {mean:.3f} ps is {reference - mean:+.3f} ps from the sign-off's reference "
                    f"{reference:.3f} ps, so the registers counted here are not the sign-off's")

    # registers by leaf
    leaf_of = {register: netlist.driver(netlist.clock_pins[register]) for register in arrivals}
    leaves = {}
    for register, leaf in leaf_of.items():
        leaves.setdefault(leaf, []).append(register)
    for leaf in leaves:
        if leaf in netlist.cells and cells.get(leaf) != netlist.cells[leaf]:
            raise Fault(f"leaf {leaf} is {netlist.cells[leaf]} in the netlist but {cells.get(leaf, 'absent')} in "
                        f"the timing file, so they are of different layouts")

    # group registers, from the netlist side as well
    groups = {prefix: [] for prefix in args.groups}
    for register in arrivals:
        for prefix in args.groups:
            if register.startswith(prefix):
                groups[prefix].append(register)
    for prefix, members in groups.items():
        if not members:
            raise Fault(f"group {prefix} has no registers of {args.clock}")
    unclocked = [name for name in netlist.clock_pins if name.startswith(tuple(args.groups))
                 and not netlist.is_gate(name) and name not in arrivals]
    if unclocked:
        raise Fault(f"{len(unclocked)} group registers of the netlist have no sink row of {args.clock}, "
                    f"{unclocked[0]} first")
    in_group = {register for members in groups.values() for register in members}

    summary = {}
    for leaf, registers in leaves.items():
        offsets = [arrivals[register] - mean for register in registers]
        summary[leaf] = {
            "cell": netlist.cells.get(leaf, "port"),
            "registers": len(registers),
            "group": sum(register in in_group for register in registers),
            "mean": sum(offsets) / len(offsets),
            "min": min(offsets),
            "max": max(offsets),
        }

    for prefix, members in groups.items():
        offsets = [arrivals[register] - mean for register in members]
        print(f"group {prefix}: {len(members)} registers on {len({leaf_of[name] for name in members})} leaves, "
              "register offsets "
              f"{min(offsets):+.2f} .. {max(offsets):+.2f} ps")

    fetch = sorted((leaf for leaf in summary if summary[leaf]["group"]),
                   key=lambda leaf: (-summary[leaf]["mean"], leaf))
    outside = [leaf for leaf in fetch if not low <= summary[leaf]["mean"] <= high]
    print()
    print(f"leaves of the groups, offsets from the mean in ps, band {low:+g} .. {high:+g}")
    print(HEADER)
    for leaf in fetch:
        print(leaf_line(leaf, summary[leaf]) + ("  OUTSIDE" if leaf in outside else ""))

    ranked = sorted(summary, key=lambda leaf: (summary[leaf]["mean"], leaf))
    for title, chosen in (("latest", ranked[::-1][:3]), ("earliest", ranked[:3])):
        print()
        print(f"{title} leaves of {args.clock} ({len(summary)} leaves)")
        print(HEADER)
        for leaf in chosen:
            print(leaf_line(leaf, summary[leaf]))

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w", newline="") as handle:
            table = csv.writer(handle, lineterminator="\n")
            table.writerow(["leaf", "cell", "registers", "group_registers", "mean_offset_ps", "min_offset_ps",
                            "max_offset_ps", "in_band"])
            for leaf in sorted(summary):
                entry = summary[leaf]
                band = "" if not entry["group"] else ("no" if leaf in outside else "yes")
                table.writerow([leaf, entry["cell"], entry["registers"], entry["group"], f"{entry['mean']:.3f}",
                                f"{entry['min']:.3f}", f"{entry['max']:.3f}", band])

    print()
    if outside:
        worst = max(outside, key=lambda leaf: abs(summary[leaf]["mean"]))
        raise Fault(f"{len(outside)} of {len(fetch)} group leaves outside {low:+g} .. {high:+g} ps, "
                    f"worst {worst} at {summary[worst]['mean']:+.2f} ps")
    print(f"clock_leaves: PASS, {len(fetch)} group leaves within {low:+g} .. {high:+g} ps of the {args.clock} mean")


def run(name, check, args):
    try:
        check(args)
    except Fault as fault:
        print(f"{name}: FAIL, {fault}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout that was timed")
    parser.add_argument("--timing", required=True, help="sta.tsv of a sign-off run, one mode and corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--groups", nargs="+", default=FETCH_GROUPS, metavar="PREFIX",
                        help="register name prefixes of the groups whose leaves are held to the band")
    parser.add_argument("--band", nargs=2, type=float, default=[-5.0, 5.0], metavar=("LOW", "HIGH"),
                        help="allowed leaf offset from the clock mean, in ps")
    parser.add_argument("--report", help="CSV of every leaf of the clock")
    run("clock_leaves", check, parser.parse_args())


if __name__ == "__main__":
    main()
