#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def tracks(def_text, layer):
    for start, count, step in re.findall(
        rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", def_text, re.M
    ):
        return int(start), int(count), int(step)
    sys.exit(f"abstract: no vertical tracks of {layer} in the DEF")


def layer_width(tech_text, layer):
    body = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", tech_text, re.M | re.S)
    if not body:
        sys.exit(f"abstract: no layer {layer} in the technology LEF")
    return float(re.search(r"^\s*WIDTH\s+([\d.]+)", body.group(1), re.M).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to rewrite in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    args = parser.parse_args()

    def_text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    y0, y1 = int(die.group(2)) / units, int(die.group(4)) / units
    start, count, step = tracks(def_text, args.layer)
    half = layer_width(Path(args.tech).read_text(), args.layer) / 2

    # The block's own tracks are blocked as wires, in runs between reserved ones, and the reserved
    # tracks stay open for the top level.
    rects = []
    run = []
    for index in range(count + 1):
        if index < count and index % args.every:
            run.append((start + index * step) / units)
            continue
        if run:
            rects.append((run[0] - half, y0, run[-1] + half, y1))
            run = []

    lines = Path(args.lef).read_text().splitlines()
    out = []
    in_obs = False
    skipping = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            out.append(f"    LAYER {args.layer} ;")
            out.extend(f"     RECT {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;" for a, b, c, d in rects)
            continue
        if in_obs and stripped.startswith("LAYER "):
            skipping = stripped.split()[1] == args.layer
        if in_obs and stripped == "END":
            in_obs = False
            skipping = False
        if not skipping:
            out.append(line)
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit("abstract: the LEF has no OBS section")
    Path(args.lef).write_text("\n".join(out) + "\n")
    reserved = len(range(0, count, args.every))
    print(f"abstract: {args.layer} blocked on {count - reserved} tracks in {len(rects)} runs, {reserved} reserved tracks left open")


if __name__ == "__main__":
    main()
