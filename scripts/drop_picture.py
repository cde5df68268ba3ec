#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import numpy as np

from layout_picture import PHYSICAL_CLASSES, box_sum, footprint, lef_masters, macro_role, read_list, write_ppm

WIDTH = 800
MARGIN = 10
PLOT_WIDTH = 640
BIN_UM = 1.0
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"

# dark blue for no drop, dark red at the top of the scale
COLOUR_STEPS = [
    (0.00, (48, 18, 59)),
    (0.15, (65, 105, 225)),
    (0.35, (40, 190, 200)),
    (0.55, (120, 220, 90)),
    (0.72, (250, 220, 60)),
    (0.86, (245, 120, 30)),
    (1.00, (150, 20, 20)),
]


def read_floorplan(def_path, masters):
    units, die, macros, physical = 1000.0, None, [], set()
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := component.search(line)) and match.group(2) in masters:
                name, master, x, y, orientation = match.groups()
                name = name.replace("\\", "")
                kinds = masters[master][2]
                if "BLOCK" in kinds:
                    macros.append((name, footprint(master, float(x) / units, float(y) / units, orientation, masters)))
                elif kinds & PHYSICAL_CLASSES:
                    physical.add(name)
    if die is None:
        sys.exit(f"drop_picture: no DIEAREA in {def_path}")
    return die, macros, physical


def read_voltages(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [field.strip().lower() for field in next(rows)]
        column = {name: header.index(name) for name in ("instance", "x location", "y location", "voltage")}
        names, points = [], []
        for row in rows:
            try:
                points.append((float(row[column["x location"]]), float(row[column["y location"]]),
                               float(row[column["voltage"]])))
            except (ValueError, IndexError):
                continue
            names.append(row[column["instance"]].replace("\\", ""))
    return names, np.array(points).reshape(-1, 3)


def colour_map(values):
    positions = [step for step, _ in COLOUR_STEPS]
    return np.stack([np.interp(values, positions, [colour[channel] for _, colour in COLOUR_STEPS])
                     for channel in range(3)], axis=-1)


def nice_top(value):
    magnitude = 10 ** np.floor(np.log10(max(value, 1e-6) / 10))
    for factor in (1, 2, 2.5, 5, 10):
        step = factor * magnitude
        if value <= 10 * step:
            return step * max(np.ceil(value / step), 1), step
    return value, value / 10


def drop_grid(points, drops, die):
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    column = np.clip(((points[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - points[:, 1]) / BIN_UM).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)

    # Bins without a pin (macros, channels) take the mean of their filled neighbours, a ring at a time.
    filled = np.isfinite(grid)
    values = np.where(filled, grid, 0.0)
    while not filled.all():
        total, count = box_sum(values * filled, 1), box_sum(filled.astype(float), 1)
        grow = ~filled & (count > 0)
        if not grow.any():
            break
        values[grow] = total[grow] / count[grow]
        filled |= grow
    return values


def resample(grid, width, height):
    rows, columns = grid.shape
    y = np.clip((np.arange(height) + 0.5) * rows / height - 0.5, 0, rows - 1)
    x = np.clip((np.arange(width) + 0.5) * columns / width - 0.5, 0, columns - 1)
    y0, x0 = np.floor(y).astype(int), np.floor(x).astype(int)
    y1, x1 = np.minimum(y0 + 1, rows - 1), np.minimum(x0 + 1, columns - 1)
    fy, fx = (y - y0)[:, None], (x - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x1] * fx
    bottom = grid[y1][:, x0] * (1 - fx) + grid[y1][:, x1] * fx
    return top * (1 - fy) + bottom * fy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEF files, technology first")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the IR corner")
    parser.add_argument("--limits", help="limits file that holds ir_drop_pct")
    parser.add_argument("--name", help="the run as the caption names it (default: its folder)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = tomllib.loads(Path(args.limits).read_text()).get("limits", {}).get("ir_drop_pct") if args.limits else None

    run = Path(args.run)
    files = sorted((run / "ir").glob("*.voltage.csv"))
    if not files:
        sys.exit(f"drop_picture: no ir/*.voltage.csv in {run}")

    die, macros, physical = read_floorplan(args.def_file, lef_masters(read_list(args.lefs)))

    # A ground rail sits near 0 V and rises, a power rail falls from the supply. Fill and tap
    # cells draw no current and are left out, as the sign-off check leaves them out.
    rails = {}
    for path in files:
        names, points = read_voltages(path)
        keep = np.array([name not in physical for name in names], dtype=bool)
        names, points = [name for name, kept in zip(names, keep) if kept], points[keep]
        if not len(points):
            sys.exit(f"drop_picture: no voltages in {path}")
        ground = np.median(points[:, 2]) < args.supply / 2
        drops = points[:, 2] if ground else args.supply - points[:, 2]
        rails[path.name.split(".")[0]] = (names, points, drops)
    worst_rail = max(rails, key=lambda rail: rails[rail][2].max())
    names, points, drops = rails[worst_rail]
    worst = int(np.argmax(drops))

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    plot_height = round(PLOT_WIDTH * die_height / die_width)
    scale = PLOT_WIDTH / die_width

    report = json.loads((run / "report.json").read_text()) if (run / "report.json").exists() else {}
    figures = {key: value for key, value in report.get("figures", {}).items() if key.startswith("ir_")}

    top_mv, tick_mv = nice_top(1e3 * max(drops.max(), (limit or 0) / 100 * args.supply))
    macro_drops = {name: 0.0 for name, _ in macros}
    in_macro = np.array([name in macro_drops for name in names], dtype=bool)
    for index in np.flatnonzero(in_macro):
        macro_drops[names[index]] = max(macro_drops[names[index]], 1e3 * drops[index])
    grid = drop_grid(points[~in_macro, :2], 1e3 * drops[~in_macro], die)
    image = colour_map(resample(grid, PLOT_WIDTH, plot_height) / top_mv)

    # The solver gives a macro one node, so its whole box shows that node's drop.
    for name, (left, bottom, right, top) in macros:
        rows = slice(round((die[3] - top) * scale), round((die[3] - bottom) * scale))
        columns = slice(round((left - die[0]) * scale), round((right - die[0]) * scale))
        image[rows, columns] = colour_map(np.array(macro_drops[name] / top_mv))

    bar_width, bar_left = 18, MARGIN + PLOT_WIDTH + 46
    bar = colour_map(np.linspace(1, 0, plot_height))[:, None, :].repeat(bar_width, axis=1)

    with tempfile.TemporaryDirectory() as scratch:
        heat, scale_bar = Path(scratch) / "heat.ppm", Path(scratch) / "bar.ppm"
        write_ppm(heat, image)
        write_ppm(scale_bar, bar)

        def pixel(x, y):
            return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

        caption_top = MARGIN + plot_height + 12
        height = caption_top + 3 * 17 + 6
        command = ["convert", "-size", f"{WIDTH}x{height}", "xc:white",
                   heat, "-geometry", f"+{MARGIN}+{MARGIN}", "-composite",
                   scale_bar, "-geometry", f"+{bar_left}+{MARGIN}", "-composite",
                   "-fill", "none", "-stroke", "#303030", "-strokewidth", "1",
                   "-draw", f"rectangle {MARGIN - 0.5},{MARGIN - 0.5} {MARGIN + PLOT_WIDTH - 0.5},{MARGIN + plot_height - 0.5}",
                   "-draw", f"rectangle {bar_left - 0.5},{MARGIN - 0.5} {bar_left + bar_width - 0.5},{MARGIN + plot_height - 0.5}"]

        # macros, white over a dark edge to read on every colour
        for colour, stroke in (("#202020", "3"), ("white", "1.2")):
            command += ["-stroke", colour, "-strokewidth", stroke]
            for name, (left, bottom, right, top) in macros:
                (x0, y0), (x1, y1) = pixel(left, top), pixel(right, bottom)
                command += ["-draw", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
        command += ["-font", FONT_BOLD, "-pointsize", "11", "-gravity", "Center"]
        for fill, stroke in (("#202020", "3"), ("white", "0")):
            command += ["-fill", fill, "-stroke", "#202020" if stroke != "0" else "none", "-strokewidth", stroke]
            for name, (left, bottom, right, top) in macros:
                (x0, y0), (x1, y1) = pixel(left, top), pixel(right, bottom)
                command += ["-draw", f"text {(x0 + x1 - WIDTH) / 2:.0f},{y0 + 12 - height / 2:.0f} '{macro_role(name)}'"]
        command += ["-gravity", "NorthWest"]

        # worst point
        x, y = pixel(points[worst, 0], points[worst, 1])
        command += ["-fill", "none", "-stroke", "black", "-strokewidth", "2.5",
                    "-draw", f"circle {x:.1f},{y:.1f} {x + 7:.1f},{y:.1f}",
                    "-stroke", "white", "-strokewidth", "1.2",
                    "-draw", f"circle {x:.1f},{y:.1f} {x + 7:.1f},{y:.1f}",
                    "-draw", f"line {x - 11:.1f},{y:.1f} {x - 4:.1f},{y:.1f}",
                    "-draw", f"line {x + 4:.1f},{y:.1f} {x + 11:.1f},{y:.1f}"]

        # scale, mV on the left of the bar and percent of the supply on the right
        command += ["-stroke", "none", "-fill", "#202020", "-font", FONT, "-pointsize", "10"]
        for value in np.arange(0, top_mv + tick_mv / 2, tick_mv):
            ty = MARGIN + plot_height * (1 - value / top_mv)
            command += ["-stroke", "#303030", "-strokewidth", "1", "-draw", f"line {bar_left - 4},{ty:.1f} {bar_left},{ty:.1f}",
                        "-stroke", "none", "-draw", f"text {bar_left - 40},{ty - 6:.0f} '{value:g}'"]
        top_percent = 100 * top_mv / 1e3 / args.supply
        _, tick_percent = nice_top(top_percent)
        for percent in np.arange(0, top_percent + 1e-9, tick_percent):
            ty = MARGIN + plot_height * (1 - percent / top_percent)
            command += ["-stroke", "#303030", "-strokewidth", "1",
                        "-draw", f"line {bar_left + bar_width - 1},{ty:.1f} {bar_left + bar_width + 3},{ty:.1f}",
                        "-stroke", "none", "-draw", f"text {bar_left + bar_width + 6},{ty - 6:.0f} '{percent:g}'"]
        if limit:
            ty = MARGIN + plot_height * (1 - limit / 100 * args.supply * 1e3 / top_mv)
            command += ["-stroke", "black", "-strokewidth", "2",
                        "-draw", f"line {bar_left - 2},{ty:.1f} {bar_left + bar_width + 1},{ty:.1f}",
                        "-stroke", "none", "-fill", "#202020", "-font", FONT_BOLD,
                        "-draw", f"text {bar_left + bar_width + 6},{ty + 4:.0f} 'limit'", "-font", FONT]
        command += ["-draw", f"text {bar_left - 40},{MARGIN + plot_height + 4} 'mV'",
                    "-draw", f"text {bar_left + bar_width + 6},{MARGIN + plot_height + 4} '% of {args.supply:g} V'"]

        # caption
        others = ", ".join(f"{rail} {1e3 * rails[rail][2].max():.1f} mV ({100 * rails[rail][2].max() / args.supply:.2f}%)"
                           for rail in sorted(rails) if rail != worst_rail)
        lines = [
            f"Static IR drop on {worst_rail}, the worse rail, from {args.name or run}. A macro shows the drop at its one solver node.",
            f"Worst {1e3 * drops[worst]:.1f} mV ({100 * drops[worst] / args.supply:.2f}% of {args.supply:g} V) at "
            f"{names[worst]} ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um." + (f" {others}." if others else ""),
        ]
        if figures:
            lines.append("Figures of the run: " + ", ".join(f"{key} {value:.3g}" for key, value in sorted(figures.items())) + ".")
        else:
            lines.append("The run reports no IR figures.")
        command += ["-pointsize", "11", "-fill", "#202020"]
        for index, line in enumerate(lines):
            command += ["-draw", f"text {MARGIN},{caption_top + 17 * index} '{line}'"]
        command += ["-alpha", "off", "-depth", "8", "-strip", f"PNG24:{args.out}"]
        subprocess.run([str(part) for part in command], check=True)


if __name__ == "__main__":
    main()
