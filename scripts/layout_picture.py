#!/usr/bin/env python3
import argparse
import re
import subprocess
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

WIDTH = 800
OVERSAMPLE = 3
MARGIN = 8
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"

# units take these in order of size
UNIT_COLOURS = [
    "#4e79a7", "#59a14f", "#9c755f", "#f28e2b", "#edc948", "#e15759", "#b07aa1",
    "#76b7b2", "#ff9da7", "#8cd17d", "#17becf", "#393b79", "#e377c2", "#8c6d31",
]
OTHER_COLOUR = "#c8c8c8"
MACRO_FILL = (250, 250, 250)

MACRO_ROLES = [
    (r"refcache\.g_bank\[(\d+)\]", "RC{}"),
    (r"transpose\.g_bank\[(\d+)\]", "TP{}"),
    (r"coef_queue\.u_cq(\d+)", "CQ{}"),
    (r"pred_buf", "PB"),
]

ROUTING_GREYS = {"M2": 200, "M3": 185, "M4": 160, "M5": 140, "M6": 120}
ROUTING_INK = 0.55

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

# Scan, clock and high-fanout nets join cells of different units, so they take no part in
# guessing the unit of a cell that synthesis renamed.
IGNORED_PINS = {"SI", "SE", "CLK", "GCLK"}
MOST_PINS = 40


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), set(kind.group(1).split()) if kind else set())
    return masters


def footprint(master, x, y, orientation, masters):
    width, height, _ = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_role(name):
    for pattern, label in MACRO_ROLES:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".")[0]


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()
    die = [float(value) / units for value in corners]
    supply_vias = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))

    components = {}
    placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for match in placement.finditer(section(text, "COMPONENTS")):
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orientation)

    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(text, "NETS").split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(statement.split("+", 1)[0]) if inst != "PIN"]
        if 2 <= len(pins) <= MOST_PINS:
            nets.append([inst for inst, pin in pins if pin not in IGNORED_PINS])
    return die, supply_vias, components, nets


def assign_units(cells, nets):
    # A top-level instance that holds more than a quarter of the named cells is shown by its
    # sub-instances, and the instances of a generate loop count as one unit.
    paths = {name: re.sub(r"\[\d+\]", "", name).split(".")[:-1] for name in cells}
    named = {name: path for name, path in paths.items() if path}
    tops = Counter(path[0] for path in named.values())
    split = {top for top, count in tops.items() if count > len(named) / 4}
    # a part of such an instance below 2% of its cells, such as a register group and its gate, stays with it
    parts = Counter(tuple(path[:2]) for path in named.values() if len(path) >= 2)
    unit = {}
    for name, path in named.items():
        deeper = (path[0] in split and len(path) >= 2 and re.match(r"[ug]_", path[1])
                  and parts[tuple(path[:2])] > 0.02 * tops[path[0]])
        unit[name] = ".".join(path[:2]) if deeper else path[0]

    # cells renamed by synthesis take the unit that most of their neighbours have, a ring at a time
    neighbours = defaultdict(list)
    for members in nets:
        members = [member for member in members if member in cells]
        weight = 1.0 / max(len(members) - 1, 1)
        for member in members:
            neighbours[member].extend((other, weight) for other in members if other != member)
    unknown = [name for name in cells if name not in unit]
    while unknown:
        found = {}
        for name in unknown:
            votes = Counter()
            for other, weight in neighbours[name]:
                if other in unit:
                    votes[unit[other]] += weight
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        unknown = [name for name in unknown if name not in found]
    return unit


def box_sum(array, radius):
    padded = np.pad(array, [(radius + 1, radius)] * 2 + [(0, 0)] * (array.ndim - 2), mode="edge")
    total = padded.cumsum(0).cumsum(1)
    size = 2 * radius + 1
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


def render_routing(def_path, tech_path, lefs, supply_vias, die, size, out):
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lefs]
    config.read_lef_with_def = False
    for switch in ("produce_special_routing", "produce_fills", "produce_lef_pins", "produce_obstructions",
                   "produce_pins", "produce_labels", "produce_lef_labels", "produce_placement_blockages",
                   "produce_regions", "produce_blockages", "produce_cell_outlines"):
        setattr(config, switch, False)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # cells and supply vias out, signal wires and their vias kept
    prefix = config.via_cellname_prefix
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if not name.startswith(prefix) or name[len(prefix):] in supply_vias:
            instance.delete()
    top.flatten(-1, True)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    layers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
    for name, grey in ROUTING_GREYS.items():
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name].layer}/{layers[name].datatype}@1"
        node.fill_color = node.frame_color = grey * 0x010101
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.begin_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier_levels = 1
    view.save_image_with_options(str(out), size[0], size[1], 0, 1, 0, db.DBox(*die), False)


def read_ppm(path):
    data = Path(path).read_bytes()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    width, height = int(header.group(1)), int(header.group(2))
    return np.frombuffer(data[header.end():], np.uint8).reshape(height, width, 3).astype(float)


def write_ppm(path, image):
    height, width, _ = image.shape
    Path(path).write_bytes(b"P6\n%d %d\n255\n" % (width, height) + np.clip(image, 0, 255).astype(np.uint8).tobytes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEF files, technology first")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--run", default="", help="name of the run, for the caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = read_list(args.lefs)
    masters = lef_masters(lefs)
    die, supply_vias, components, nets = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    macros = {name: entry for name, entry in components.items() if "BLOCK" in masters[entry[0]][2]}
    cells = {name: entry for name, entry in components.items()
             if name not in macros and not masters[entry[0]][2] & PHYSICAL_CLASSES}
    unit = assign_units(cells, nets)

    # units below a thousandth of the cells join the rest
    sizes = Counter(unit.get(name, "other") for name in cells)
    units = [name for name, count in sizes.most_common() if name != "other" and count >= 0.001 * len(cells)]
    colours = {name: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, name in enumerate(units)}
    colours["other"] = OTHER_COLOUR

    # shading, oversampled
    plot_width = WIDTH - 2 * MARGIN
    scale = plot_width * OVERSAMPLE / die_width
    size = (round(die_width * scale), round(die_height * scale))
    paint = np.zeros((size[1], size[0], 3))
    count = np.zeros((size[1], size[0]))
    for name, (master, x, y, orientation) in cells.items():
        left, bottom, right, top = footprint(master, x, y, orientation, masters)
        column, row = int((left - die[0]) * scale), int((die[3] - top) * scale)
        column_end = max(int((right - die[0]) * scale), column + 1)
        row_end = max(int((die[3] - bottom) * scale), row + 1)
        colour = colours.get(unit.get(name), colours["other"])
        paint[row:row_end, column:column_end] += [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
        count[row:row_end, column:column_end] += 1
    radius = OVERSAMPLE
    paint, count = box_sum(paint, radius), box_sum(count, radius)
    density = np.clip(1.6 * count / (2 * radius + 1) ** 2, 0, 1)[..., None]
    shade = 255 * (1 - density) + paint / np.maximum(count, 1e-9)[..., None] * density

    with tempfile.TemporaryDirectory() as scratch:
        routing = Path(scratch) / "routing.png"
        render_routing(args.def_file, args.tech, lefs, supply_vias, die, size, routing)
        subprocess.run(["convert", routing, "-depth", "8", routing.with_suffix(".ppm")], check=True)
        ink = 1 - read_ppm(routing.with_suffix(".ppm")).mean(axis=2, keepdims=True) / 255
        image = shade * (1 - ROUTING_INK * ink)

        for name, (master, x, y, orientation) in macros.items():
            left, bottom, right, top = footprint(master, x, y, orientation, masters)
            image[int((die[3] - top) * scale):int((die[3] - bottom) * scale),
                  int((left - die[0]) * scale):int((right - die[0]) * scale)] = MACRO_FILL

        composite = Path(scratch) / "composite.ppm"
        write_ppm(composite, image)
        boxes = {macro_role(name): footprint(*entry, masters) for name, entry in macros.items()}
        caption = (f"{args.run}, {die_width:.3f} x {die_height:.3f} um, {len(cells):,} cells. "
                   "Signal wiring M2 to M6 in grey, supply and fill left out.")
        annotate(composite, args.out, die, boxes, units + ["other"], colours, caption)


def annotate(composite, out, die, boxes, units, colours, caption):
    plot_width = WIDTH - 2 * MARGIN
    scale = plot_width / (die[2] - die[0])
    plot_height = round((die[3] - die[1]) * scale)
    columns, row_height = 4, 18
    legend_top = MARGIN + plot_height + 10
    height = legend_top + -(-len(units) // columns) * row_height + 22

    def pixel(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

    command = ["convert", "-size", f"{WIDTH}x{height}", "xc:white",
               "(", composite, "-resize", f"{plot_width}x{plot_height}!", ")",
               "-geometry", f"+{MARGIN}+{MARGIN}", "-composite",
               "-fill", "none", "-stroke", "#404040", "-strokewidth", "1",
               "-draw", f"rectangle {MARGIN - 0.5},{MARGIN - 0.5} {MARGIN + plot_width - 0.5},{MARGIN + plot_height - 0.5}"]

    # macros
    command += ["-stroke", "#202020", "-strokewidth", "1.5"]
    for left, bottom, right, top in boxes.values():
        (x0, y0), (x1, y1) = pixel(left, top), pixel(right, bottom)
        command += ["-draw", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    command += ["-stroke", "none", "-fill", "#202020", "-font", FONT_BOLD, "-pointsize", "12", "-gravity", "Center"]
    for label, (left, bottom, right, top) in boxes.items():
        (x0, y0), (x1, y1) = pixel(left, top), pixel(right, bottom)
        command += ["-draw", f"text {(x0 + x1 - WIDTH) / 2:.0f},{(y0 + y1 - height) / 2:.0f} '{label}'"]

    # legend and caption
    command += ["-gravity", "NorthWest", "-font", FONT, "-pointsize", "11", "-strokewidth", "1"]
    column_width = plot_width / columns
    for index, name in enumerate(units):
        row, column = divmod(index, columns)
        x, y = MARGIN + column * column_width, legend_top + row * row_height
        command += ["-stroke", "#606060", "-fill", colours[name], "-draw", f"rectangle {x:.0f},{y + 2} {x + 14:.0f},{y + 12}",
                    "-stroke", "none", "-fill", "#202020", "-draw", f"text {x + 20:.0f},{y} '{name}'"]
    command += ["-fill", "#404040", "-draw", f"text {MARGIN},{height - 18} '{caption}'"]

    # a palette keeps the committed file small, and the picture has few colours
    command += ["-alpha", "off", "-depth", "8", "+dither", "-colors", "256", "-strip", f"PNG8:{out}"]
    subprocess.run([str(part) for part in command], check=True)


if __name__ == "__main__":
    main()
