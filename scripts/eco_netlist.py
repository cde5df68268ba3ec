#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# output pins of the kit's combinational cells and flops
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

INSTANCE = re.compile(r"^  (\S+) (\S+)\s+\(\n(.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"eco_netlist: FAIL, {message}")
    sys.exit(1)


def read_edits(path):
    if not Path(path).is_file():
        fail(f"no edit table {path}")
    rewires, cells = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number} is not four tab-separated fields")
        kind, target, second, third = fields
        if kind == "pin" and "/" in target:
            rewires.append((target, second, third))
        elif kind == "cell":
            pins = dict(item.split("=", 1) for item in third.split())
            cells.append((target, second, pins))
        else:
            fail(f"{path} line {number}: unknown edit {kind} {target}")
    if not rewires and not cells:
        fail(f"{path} holds no edit")
    return rewires, cells


# A table made for another netlist stops before anything is written: every rewired pin must sit on
# its old net, every new instance name must be free, and every net must end with one driver.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    text = Path(args.netlist).read_text()
    rewires, cells = read_edits(args.edits)

    instances = {}
    for match in INSTANCE.finditer(text):
        instances[match.group(2)] = match
    nets = set(re.findall(r"^  (?:wire|input|output)(?: \[\d+:\d+\])? (\S+);", text, re.M))

    bodies = {}
    for target, old, new in rewires:
        name, pin = target.rsplit("/", 1)
        if name not in instances:
            fail(f"no instance {name} in {args.netlist}")
        body = bodies.get(name, instances[name].group(3))
        connections = {key: net.strip() for key, net in CONNECTION.findall(body)}
        if connections.get(pin) != old:
            fail(f"{target} is on {connections.get(pin)}, not {old}")
        body = re.sub(rf"\.{pin}\({re.escape(old)}\)", f".{pin}({new})", body)
        bodies[name] = body

    added = []
    for name, cell, pins in cells:
        if name in instances or name in [entry[0] for entry in added]:
            fail(f"instance {name} already exists")
        added.append((name, cell, pins))

    # every net read by a new cell is driven, and every driven net has one driver
    drivers = {}
    for name, match in instances.items():
        body = bodies.get(name, match.group(3))
        for pin, net in CONNECTION.findall(body):
            if pin in OUTPUT_PINS:
                drivers.setdefault(net.strip(), []).append(f"{name}/{pin}")
    inputs = set(re.findall(r"^  input(?: \[\d+:\d+\])? (\S+);", text, re.M))
    for name, cell, pins in added:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(f"{name}/{pin}")
    for name, cell, pins in added:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net not in drivers and net not in inputs:
                fail(f"{name}/{pin} reads {net}, which nothing drives")
    touched = {net for _, _, new in rewires for net in [new]} | {net for _, _, pins in added for net in pins.values()}
    for net in inputs:
        drivers.setdefault(net, []).append(f"port {net}")
    for net in sorted(touched):
        if len(drivers.get(net, [])) != 1:
            fail(f"net {net} has drivers {drivers.get(net, [])}")

    # write
    pieces = []
    last = 0
    for name, body in sorted(bodies.items(), key=lambda item: instances[item[0]].start(3)):
        match = instances[name]
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])
    text = "".join(pieces)

    new_nets = sorted(touched - nets)
    declarations = "".join(f"  wire {net};\n" for net in new_nets)
    first_wire = re.search(r"^  wire ", text, re.M)
    if first_wire is None:
        fail("no wire declaration in the netlist")
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    cells_text = ""
    for name, cell, pins in added:
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        cells_text += f"  {cell} {name} (\n{connections}\n  );\n"
    end = text.rfind("endmodule")
    text = text[:end] + cells_text + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"eco_netlist: {len(rewires)} pins rewired, {len(added)} cells added, {len(new_nets)} nets declared, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
