#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LAYER = "M9"
PITCH_UM = 50.0
PAD_UM = 16.0
# The bumps of each rail stand on a 50 um grid centred on the die, those of VSS half a pitch off
# both ways, as a chequerboard.
SHIFT = {"VDD": (0.0, 0.0), "VSS": (25.0, 25.0)}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    widths = {}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"\b{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps.setdefault(net, []).append((float(x0) / units, float(y0) / units, float(y1) / units,
                                                   float(width) / units))
    return die, straps


def grid(low, high, shift):
    centre = (low + high) / 2 + shift
    first = centre - PITCH_UM * math.floor((centre - low) / PITCH_UM)
    return [first + PITCH_UM * step for step in range(int((high - first) // PITCH_UM) + 1)]


# A bump's pad feeds every strap of its net that it covers, at its centre row and at both edges
# of the pad; a bump whose pad covers no strap of its net is an error.
def sources(die, straps):
    found = {}
    half = PAD_UM / 2
    for net, (shift_x, shift_y) in SHIFT.items():
        if not straps.get(net):
            sys.exit(f"power_sources: no {LAYER} straps of {net} in the DEF")
        points = []
        for y in grid(die[1], die[3], shift_y):
            for x in grid(die[0], die[2], shift_x):
                under = [strap for strap in straps[net] if abs(strap[0] - x) <= half + strap[3] / 2]
                if not under:
                    sys.exit(f"power_sources: the {net} bump at ({x:.3f}, {y:.3f}) covers no {LAYER} strap")
                for strap in sorted(under):
                    low, high = sorted(strap[1:3])
                    rows = sorted({round(min(max(y + offset, low), high), 3) for offset in (-half + 1, 0.0, half - 1)})
                    points += [(LAYER, round(strap[0], 3), row) for row in rows]
        found[net] = points
    return found


def toml_line(net, points):
    listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
    return f"sources.{net} = [{listed}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--check", action="store_true")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    found = sources(die, straps)
    config = Path(args.config)
    text = config.read_text()
    updated = text
    for net, points in found.items():
        updated, count = re.subn(rf"^sources\.{net} = .*$", lambda match: toml_line(net, points), updated, flags=re.M)
        if count != 1:
            sys.exit(f"power_sources: {config} has no single sources.{net} line under [power]")

    summary = ", ".join(f"{len(points)} {net}" for net, points in found.items())
    if args.write:
        config.write_text(updated)
        print(f"power_sources: wrote {summary} feed points on {LAYER}")
    elif updated != text:
        sys.exit(f"power_sources: the feed points in {config} do not fit the die and its {LAYER} straps; run make power-sources")
    else:
        print(f"power_sources: PASS ({summary})")


if __name__ == "__main__":
    main()
