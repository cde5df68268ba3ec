#!/usr/bin/env python3
import argparse
import csv
import heapq
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PARTS = [
    "feed into the M9 strap", "M9", "M9-M8 cuts", "M8", "M8-M6 stacks through M7", "M6", "M6-M5 cuts",
    "M5", "macro M5 straps", "macro M5-M4 joins", "macro M4 bars", "M5-M2 stacks", "M2 and M1 rails",
]


def fail(message):
    print(f"ir_breakdown: FAIL, {message}")
    sys.exit(1)


def dbu(text):
    return int(round(float(text) * 1000))


def read_spice(path):
    # the layout tool's netlist of the same grid gives each wire's ohms a micron and each via's ohms
    per_micron = defaultdict(list)
    vias = {}
    node = re.compile(r"^Node_(\w+?)_(-?\d+)_(-?\d+)$")
    for line in open(path):
        if not line.startswith("R"):
            continue
        _, first, second, value = line.split()
        a, b = node.match(first), node.match(second)
        if not a or not b:
            continue
        ohms = float(value.split("=")[1])
        la, xa, ya = a.group(1), int(a.group(2)), int(a.group(3))
        lb, xb, yb = b.group(1), int(b.group(2)), int(b.group(3))
        if la == lb:
            length = abs(xa - xb) + abs(ya - yb)
            if length:
                per_micron[la].append((ohms / length * 1000, xa, ya, xb, yb))
        else:
            vias[tuple(sorted((la, lb))) + (xa, ya)] = ohms
    return per_micron, vias


def wide_m5(def_path, width):
    # macro straps on M5 are drawn wider than the core's
    boxes = []
    text = Path(def_path).read_text()
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    pattern = re.compile(rf"(?:ROUTED|NEW) M5 {width} \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for x0, y0, x1, y1 in pattern.findall(text[start:end]):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def part_of(la, lb, xa, ya, xb, yb, sources, macro_m5, macro_join):
    layers = tuple(sorted((la, lb)))
    if layers == ("M9", "M9"):
        return "feed into the M9 strap" if ((la, xa, ya) in sources or (lb, xb, yb) in sources) else "M9"
    if layers == ("M8", "M9"):
        return "M9-M8 cuts"
    if layers == ("M8", "M8"):
        return "M8"
    if layers in (("M7", "M8"), ("M6", "M7"), ("M7", "M7")):
        return "M8-M6 stacks through M7"
    if layers == ("M6", "M6"):
        return "M6"
    if layers == ("M5", "M6"):
        return "M6-M5 cuts"
    if layers == ("M5", "M5"):
        return "macro M5 straps" if inside(macro_m5, xa, ya) and inside(macro_m5, xb, yb) else "M5"
    if layers == ("M4", "M5"):
        return "macro M5-M4 joins" if macro_join else "M5-M2 stacks"
    if layers == ("M4", "M4"):
        return "macro M4 bars"
    if layers in (("M3", "M4"), ("M2", "M3"), ("M3", "M3")):
        return "M5-M2 stacks"
    if layers in (("M2", "M2"), ("M1", "M2"), ("M1", "M1")):
        return "M2 and M1 rails"
    return f"{la}-{lb}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.voltage.csv and NET.current.csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--spice", required=True, help="the layout tool's netlist of the same grid")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--source-size", type=float, default=2.2)
    args = parser.parse_args()

    run = Path(args.run)
    voltage_file = run / "ir" / f"{args.net}.voltage.csv"
    current_file = run / "ir" / f"{args.net}.current.csv"
    for path in (voltage_file, current_file, Path(args.spice), Path(args.def_path), Path(args.config)):
        if not path.is_file():
            fail(f"no file {path}")

    per_micron, vias = read_spice(args.spice)
    if not per_micron or not vias:
        fail(f"no resistors read from {args.spice}")
    wire_ohms = {layer: statistics.median(v[0] for v in values) for layer, values in per_micron.items()}
    via_types = defaultdict(list)
    for key, ohms in vias.items():
        via_types[key[:2]].append(ohms)
    via_median = {key: statistics.median(values) for key, values in via_types.items()}
    via_cells = defaultdict(list)
    for key in vias:
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                via_cells[(key[0], key[1], key[2] // 500 + i, key[3] // 500 + j)].append(key)
    macro_m5 = wide_m5(args.def_path, 216)
    macro_m5_ohms = min(v[0] for v in per_micron["M5"])

    # feed points as the sign-off configuration gives them
    config = tomllib.loads(Path(args.config).read_text())
    points = config["power"]["sources"][args.net]
    half = dbu(args.source_size / 2)
    pads = [(dbu(x) - half, dbu(y) - half, dbu(x) + half, dbu(y) + half) for layer, x, y in points]

    # edges with the sign-off's currents
    graph = defaultdict(list)
    nodes = set()
    edges = 0
    unmatched_vias = 0
    with open(current_file) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            fail(f"{current_file} has no header of the expected columns")
        for row in reader:
            la, xa, ya, lb, xb, yb, amps = row[0], dbu(row[1]), dbu(row[2]), row[3], dbu(row[4]), dbu(row[5]), float(row[6])
            if la == lb:
                if la not in wire_ohms:
                    fail(f"no wire resistance for {la}")
                ohms_per_micron = wire_ohms[la]
                if la == "M5" and inside(macro_m5, xa, ya) and inside(macro_m5, xb, yb):
                    ohms_per_micron = macro_m5_ohms
                ohms = ohms_per_micron * (abs(xa - xb) + abs(ya - yb)) / 1000
                macro_join = False
            else:
                key = tuple(sorted((la, lb))) + (xa, ya)
                if key in vias:
                    ohms = vias[key]
                else:
                    # the two analyses may split one via array into different nodes
                    near_vias = [vias[k] for k in via_cells[(key[0], key[1], xa // 500, ya // 500)]
                                 if abs(k[2] - xa) <= 300 and abs(k[3] - ya) <= 300]
                    if near_vias:
                        ohms = 1.0 / sum(1.0 / v for v in near_vias)
                    else:
                        ohms = via_median.get(key[:2])
                        unmatched_vias += 1
                        if ohms is None:
                            fail(f"no via resistance for {la}-{lb}")
                macro_join = key[:2] == ("M4", "M5") and ohms < 2.0
            volts = amps * ohms
            a, b = (la, xa, ya), (lb, xb, yb)
            nodes.update((a, b))
            edges += 1
            if la in ("M1", "M2") and lb in ("M1", "M2"):
                continue
            graph[a].append((b, volts, macro_join, amps))
            graph[b].append((a, volts, macro_join, amps))

    sources = {n for n in nodes if n[0] == "M9" and inside(pads, n[1], n[2])}
    if not sources:
        fail("no M9 node lies in a feed point")

    # Each node's drop is the least of its neighbours' drops plus the drop on the joining edge,
    # since current reaches every loaded node from a neighbour nearer the feed.
    drop = {n: 0.0 for n in sources}
    previous = {}
    queue = [(0.0, n) for n in sources]
    heapq.heapify(queue)
    while queue:
        value, n = heapq.heappop(queue)
        if value > drop.get(n, float("inf")):
            continue
        for m, volts, join, amps in graph[n]:
            if value + volts < drop.get(m, float("inf")):
                drop[m] = value + volts
                previous[m] = (n, volts, join)
                heapq.heappush(queue, (value + volts, m))

    pins = []
    with open(voltage_file) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            name, x, y, volts = row[0].replace("\\", ""), dbu(row[3]), dbu(row[4]), float(row[5])
            pins.append((args.supply - volts if args.net == "VDD" else volts, name, x, y))
    print(f"{args.net}: {edges} edges, {len(nodes)} nodes, {len(sources)} feed nodes, {unmatched_vias} vias at their "
          f"type's median, {len(pins)} pins")

    # The rails' part is what the sign-off's pin drop leaves above the M2 end of the stack, because
    # the two analyses join M1 to M2 at different places. Every part above is rebuilt from currents.
    index = defaultdict(list)
    for n in drop:
        index[(n[1] // 2000, n[2] // 2000)].append(n)

    def near(x, y, layers, reach):
        found = []
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for n in index[(x // 2000 + i, y // 2000 + j)]:
                    if n[0] in layers and abs(n[1] - x) <= reach and abs(n[2] - y) <= reach:
                        found.append(n)
        return found

    macros = [p for p in pins if p[1].endswith("u_macro")]
    cells = [p for p in pins if "u_macro" not in p[1]]

    # Each macro's drop rebuilt from the currents alone, against the sign-off's.
    for signoff, name, x, y in sorted(macros):
        found = near(x, y, ("M4",), 1000)
        if not found:
            fail(f"no M4 node at {name}")
        rebuilt = max(drop.get(n, 0.0) for n in found)
        print(f"  {name:44s} sign-off {1000 * signoff:6.2f} mV, rebuilt {1000 * rebuilt:6.2f} mV")
    for label, point, layers, reach in (("worst macro", max(macros), ("M4",), 1000),
                                        ("worst standard cell", max(cells), ("M1",), 300)):
        signoff, name, x, y = point
        parts = defaultdict(float)
        if layers == ("M4",):
            candidates = near(x, y, layers, reach)
        else:
            # the nearest stack on the pin's rail
            stacks = [n for n in near(x, y, ("M2",), 3000) if n in drop]
            candidates = [min(stacks, key=lambda c: (abs(c[2] - y), abs(c[1] - x)))] if stacks else []
        if not candidates:
            fail(f"no node at {name} ({x / 1000}, {y / 1000})")
        n = max(candidates, key=lambda c: drop[c])
        if layers != ("M4",):
            parts["M2 and M1 rails"] = signoff - drop[n]
        while n in previous:
            m, volts, join = previous[n]
            parts[part_of(m[0], n[0], m[1], m[2], n[1], n[2], sources, macro_m5, join)] += volts
            n = m
        total = sum(parts.values())
        print(f"{args.net} {label}: {name} ({x / 1000:.3f}, {y / 1000:.3f}), sign-off {1000 * signoff:.2f} mV, "
              f"parts add to {1000 * total:.2f} mV")
        for part in PARTS + sorted(set(parts) - set(PARTS)):
            if part in parts:
                print(f"  {part:28s} {1000 * parts[part]:6.2f} mV  {100 * parts[part] / total:5.1f}%")


if __name__ == "__main__":
    main()
