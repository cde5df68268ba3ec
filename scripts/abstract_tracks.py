#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("left", "right", "bottom", "top")


def fail(text):
    sys.exit(f"abstract: {text}")


# technology
def technology(tech_text):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", tech_text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {
            "type": kind.group(1) if kind else "",
            "width": float(width.group(1)) if width else None,
            "spacing": float(spacing.group(1)) if spacing else None,
        }
    return layers


# floorplan
def floorplan(def_text, layer):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", def_text, re.M)
    if not die:
        fail("no DIEAREA in the DEF")
    if not tracks:
        fail(f"no vertical tracks of {layer} in the DEF")
    return units, tuple(int(value) for value in die.groups()), tuple(int(value) for value in tracks.groups())


# abstract as written
def read_abstract(lines):
    units = None
    size = None
    pins = {}
    obs_start = obs_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and obs_start is None:
            pin, layer = words[1], None
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) != 6:
                fail(f"line {number + 1}: pin {pin} has a RECT that is not four numbers: {line.strip()}")
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[0] in ("POLYGON", "VIA", "PATH"):
            fail(f"line {number + 1}: pin {pin} has a {words[0]}, which is not cut out of the obstructions")
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if units is None or size is None:
        fail("the LEF has no DATABASE MICRONS or no SIZE")
    if obs_start is None or obs_end is None:
        fail("the LEF has no OBS section")
    return units, size, pins, obs_start, obs_end


def obstruction_groups(lines):
    groups = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
            groups.setdefault(layer, [])
        elif words and layer:
            groups[layer].append(line)
    return groups


# rectangles
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(rect, area):
    clipped = (max(rect[0], area[0]), max(rect[1], area[1]), min(rect[2], area[2]), min(rect[3], area[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def free_intervals(low, high, covered):
    free = []
    for start, end in sorted(covered):
        if start > low:
            free.append((low, start))
        low = max(low, end)
    if low < high:
        free.append((low, high))
    return free


def slabs(area, holes, axis):
    along, across = axis, 1 - axis
    cuts = sorted({area[along], area[along + 2]} | {hole[along] for hole in holes} | {hole[along + 2] for hole in holes})
    rects = []
    running = {}

    def close(interval, start, end):
        low, high = interval
        rects.append((start, low, end, high) if axis == 0 else (low, start, high, end))

    for start, end in zip(cuts, cuts[1:]):
        covered = [(hole[across], hole[across + 2]) for hole in holes if hole[along] < end and hole[along + 2] > start]
        free = free_intervals(area[across], area[across + 2], covered)
        for interval in [interval for interval in running if interval not in free]:
            close(interval, running.pop(interval), start)
        for interval in free:
            running.setdefault(interval, start)
    for interval, start in running.items():
        close(interval, start, area[along + 2])
    return rects


def subtract(area, holes):
    holes = [clipped for clipped in (clip(hole, area) for hole in holes) if clipped]
    if not holes:
        return [area]
    return sorted(min(slabs(area, holes, 0), slabs(area, holes, 1), key=len))


# A pin's opening is its shape grown by the layer's spacing and carried out to the nearest die
# edge, so that a wire from outside meets no obstruction on its way in.
def pin_opening(shape, spacing, die):
    x0, y0, x1, y1 = shape
    opening = [x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing]
    distances = (x0 - die[0], die[2] - x1, y0 - die[1], die[3] - y1)
    edge = EDGES[distances.index(min(distances))]
    if edge == "left":
        opening[0] = die[0]
    elif edge == "right":
        opening[2] = die[2]
    elif edge == "bottom":
        opening[1] = die[1]
    else:
        opening[3] = die[3]
    return tuple(opening)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to rewrite in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    args = parser.parse_args()

    layers = technology(Path(args.tech).read_text())
    if args.layer not in layers or layers[args.layer]["type"] != "ROUTING":
        fail(f"no routing layer {args.layer} in the technology LEF")
    order = list(layers)
    whole = [name for name in order[: order.index(args.layer)] if layers[name]["type"] == "ROUTING"]
    above = order[order.index(args.layer) + 1:]

    def_units, die_area, (start, count, step) = floorplan(Path(args.def_file).read_text(), args.layer)
    lines = Path(args.lef).read_text().splitlines()
    units, size, pins, obs_start, obs_end = read_abstract(lines)
    scale = units / def_units
    die = tuple(round(value * scale) for value in die_area)
    if (die[2] - die[0], die[3] - die[1]) != (round(size[0] * units), round(size[1] * units)):
        fail(f"the macro is {size[0]} x {size[1]} um, the DEF's die {(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um")

    # openings at the signal pins
    openings = {}
    signal_pins = 0
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        signal_pins += 1
        for layer, rect in pin["shapes"]:
            if layer not in whole and layer != args.layer:
                continue
            spacing = layers[layer]["spacing"]
            if spacing is None:
                fail(f"no SPACING for {layer} in the technology LEF")
            shape = tuple(round(value * units) for value in rect)
            openings.setdefault(layer, []).append((name, shape, pin_opening(shape, round(spacing * units), die)))

    # layers below the reserved one, blocked over the die
    blocked = {}
    for layer in whole:
        blocked[layer] = subtract(die, [opening for _, _, opening in openings.get(layer, [])])

    # The block's own tracks are blocked as wires, in runs between reserved ones, and the reserved
    # tracks stay open for the top level.
    half = round(layers[args.layer]["width"] * units / 2)
    runs = []
    run = []
    for index in range(count + 1):
        if index < count and index % args.every:
            run.append(round((start + index * step) * scale))
            continue
        if run:
            runs.append((run[0] - half, die[1], run[-1] + half, die[3]))
            run = []
    reserved_openings = [opening for _, _, opening in openings.get(args.layer, [])]
    blocked[args.layer] = sorted(rect for run in runs for rect in subtract(run, reserved_openings))

    for layer, rects in blocked.items():
        for name, shape, opening in openings.get(layer, []):
            if any(overlaps(rect, opening) for rect in rects):
                fail(f"an obstruction on {layer} reaches into the opening of pin {name}")

    # Layers above the reserved one keep the writer's shapes, which are the power grid's and do
    # not move when the block is rerouted. Implant layers follow the cells' placement and are no
    # top-level router's concern, and a via below needs the blocked metal on one side at least, so
    # both are left out.
    written = obstruction_groups(lines[obs_start + 1: obs_end])
    kept = [layer for layer in written if layer in above]
    dropped = [layer for layer in written if layer not in above and layer not in blocked]

    places = len(str(units))

    def microns(value):
        return f"{value / units:.{places}f}".rstrip("0").rstrip(".")

    obstructions = []
    for layer, rects in blocked.items():
        obstructions.append(f"    LAYER {layer} ;")
        obstructions.extend(f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects)
    for layer in kept:
        obstructions.append(f"    LAYER {layer} ;")
        obstructions.extend(written[layer])
    Path(args.lef).write_text("\n".join(lines[: obs_start + 1] + obstructions + lines[obs_end:]) + "\n")

    reserved = len(range(0, count, args.every))
    kept_rects = {layer: sum(line.split()[:1] == ["RECT"] for line in written[layer]) for layer in kept}
    print("abstract: OBS rectangles " + ", ".join(f"{layer} {len(rects)}" for layer, rects in blocked.items())
          + ", as written " + ", ".join(f"{layer} {number}" for layer, number in kept_rects.items()))
    print(f"abstract: {signal_pins} signal pins cut out on "
          + ", ".join(f"{layer} ({len(openings[layer])})" for layer in whole + [args.layer] if layer in openings))
    print(f"abstract: {args.layer} blocked on {count - reserved} tracks in {len(runs)} runs, {reserved} reserved tracks left open")
    if dropped:
        print(f"abstract: left out the writer's obstructions on {' '.join(dropped)}")


if __name__ == "__main__":
    main()
