#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
EDGES = ("left", "right", "bottom", "top")
SUPPLY_USES = ("POWER", "GROUND")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


class Unreadable(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# abstract reading
class Reader:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith("#")]
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise Unreadable("the LEF ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self, least=1, lead=()):
        words = list(lead)
        while (token := self.next()) != ";":
            words.append(token)
        if len(words) < least:
            raise Unreadable(f"short statement {' '.join(words) or ';'}")
        return words

    def ends(self, kind, name):
        if self.peek() != "END":
            return False
        self.next()
        if self.next() != name:
            raise Unreadable(f"{kind} {name} ends with another name")
        return True

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


def to_dbu(text, units):
    try:
        return round(float(text) * units)
    except ValueError:
        raise Unreadable(f"{text!r} is not a number") from None


def rectangle(words, units, where):
    if len(words) != 4:
        raise Unreadable(f"{where}: RECT {' '.join(words)} is not four numbers")
    x0, y0, x1, y1 = (to_dbu(word, units) for word in words)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def geometry(reader, units, where, strict):
    shapes = []
    layer = None
    while True:
        token = reader.peek()
        if token == "END":
            reader.next()
            return shapes
        words = reader.statement()
        if words[0] == "LAYER":
            if len(words) < 2:
                raise Unreadable(f"{where}: LAYER without a name")
            layer = words[1]
        elif words[0] in ("WIDTH", "CLASS"):
            continue
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, rectangle(words[1:], units, where)))
        elif strict(layer):
            raise Unreadable(f"{where}: cannot read {' '.join(words[:3])} on {layer}")


def read_pin(reader, units, name):
    pin = {"direction": "-", "use": "SIGNAL", "shapes": []}
    while not reader.ends("pin", name):
        token = reader.next()
        if token == "PORT":
            pin["shapes"] += geometry(reader, units, f"pin {name}", lambda layer: True)
            continue
        words = reader.statement(2, [token])
        if token in ("DIRECTION", "USE"):
            pin[token.lower()] = words[1]
        elif token not in PIN_STATEMENTS and not token.startswith("ANTENNA"):
            raise Unreadable(f"pin {name}: cannot read {' '.join(words[:3])}")
    if not pin["shapes"]:
        raise Unreadable(f"pin {name} has no shape")
    return pin


def read_abstract(text, layer):
    reader = Reader(text)
    units = 0
    macros = []
    while (token := reader.peek()) is not None:
        reader.next()
        if token == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = round(to_dbu(words[2], 1))
            reader.skip_block("UNITS")
        elif token == "MACRO":
            if not units:
                raise Unreadable("no DATABASE MICRONS ahead of the macro")
            macros.append(read_macro(reader, units, reader.next(), layer))
        elif token == "END":
            break
        elif token == "PROPERTYDEFINITIONS":
            reader.skip_block(token)
        elif token in ("SITE", "LAYER", "VIA", "VIARULE"):
            reader.skip_block(reader.next())
        else:
            reader.statement()
    if len(macros) != 1:
        raise Unreadable(f"the LEF holds {len(macros)} macros, not one")
    return macros[0]


def read_macro(reader, units, name, layer):
    macro = {"name": name, "units": units, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    while not reader.ends("macro", name):
        token = reader.next()
        if token == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise Unreadable(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, units, pin)
        elif token == "OBS":
            macro["obstructions"] += geometry(reader, units, "OBS", lambda obs_layer: obs_layer == layer)
        elif token == "SIZE":
            words = reader.statement(3)
            macro["size"] = (to_dbu(words[0], units), to_dbu(words[2], units))
        elif token == "ORIGIN":
            words = reader.statement(2)
            macro["origin"] = (to_dbu(words[0], units), to_dbu(words[1], units))
        elif token in MACRO_STATEMENTS:
            reader.statement()
        else:
            raise Unreadable(f"macro {name}: cannot read {token}")
    if macro["size"] is None:
        raise Unreadable(f"macro {name} has no SIZE")
    return macro


# footprint
def footprint(macro, layer):
    units = macro["units"]
    places = len(str(units)) + 2

    def microns(value):
        text = f"{value / units:.{places}f}".rstrip("0").rstrip(".")
        return "0" if text in ("", "-0") else text

    def shape_text(shape):
        return " ".join([shape[0]] + [microns(value) for value in shape[1]])

    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    records = [f"outline {macro['name']} size {microns(width)} {microns(height)} origin {microns(origin_x)} {microns(origin_y)}"]

    # signal pins, and their order along each edge
    edges = {edge: [] for edge in EDGES + ("inside",)}
    supplies = []
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        shapes = sorted(pin["shapes"])
        if pin["use"] in SUPPLY_USES:
            supplies += [f"supply {name} {pin['direction']} {pin['use']} {shape_text(shape)}" for shape in shapes]
            continue
        records += [f"pin {name} {pin['direction']} {pin['use']} {shape_text(shape)}" for shape in shapes]
        places_on_edges = []
        for _, (x0, y0, x1, y1) in shapes:
            touches = (x0 == outline[0], x1 == outline[2], y0 == outline[1], y1 == outline[3])
            for edge, touch in zip(EDGES, touches):
                if touch:
                    along = x0 + x1 if edge in ("bottom", "top") else y0 + y1
                    places_on_edges.append((EDGES.index(edge), along))
        if places_on_edges:
            edge, along = min(places_on_edges)
            edges[EDGES[edge]].append((along, natural(name), name))
        else:
            edges["inside"].append((0, natural(name), name))
    for edge, pins in edges.items():
        records += [f"order {edge} {index} {name}" for index, (_, _, name) in enumerate(sorted(pins), 1)]
    records += supplies

    # free tracks on the reserved layer, where no obstruction or pin shape stands over the height
    blocking = sorted((x0, x1) for shape_layer, (x0, _, x1, _) in macro["obstructions"] if shape_layer == layer)
    blocking += [(x0, x1) for pin in macro["pins"].values() for shape_layer, (x0, _, x1, _) in pin["shapes"]
                 if shape_layer == layer]
    if blocking:
        low = outline[0]
        for start, end in sorted(blocking):
            if start > low:
                records.append(f"free {layer} {microns(low)} {microns(min(start, outline[2]))}")
            low = max(low, end)
        if low < outline[2]:
            records.append(f"free {layer} {microns(low)} {microns(outline[2])}")
    return records


# records grouped for comparison
SECTIONS = ("outline", "pin", "order", "supply", "free")


def grouped(records, origin):
    groups = {section: {} for section in SECTIONS}
    problems = []
    for number, record in enumerate(records, 1):
        words = record.split()
        if not words or words[0] not in SECTIONS:
            problems.append(f"{origin} line {number}: unknown record {record!r}")
            continue
        section = words[0]
        if section == "outline":
            groups[section].setdefault("outline", []).append(" ".join(words[1:]))
        elif section == "order" and len(words) == 4 and words[2].isdigit():
            groups[section].setdefault(words[1], []).append((int(words[2]), words[3]))
        elif section == "free" and len(words) == 4:
            groups[section].setdefault(words[1], []).append(" ".join(words[2:]))
        elif section in ("pin", "supply") and len(words) == 9:
            groups[section].setdefault(words[1], []).append(" ".join(words[2:]))
        else:
            problems.append(f"{origin} line {number}: malformed {section} record {record!r}")
    for section in SECTIONS:
        if not groups[section] and section != "order":
            problems.append(f"{origin}: no {section} records")
    if not any(edge != "inside" for edge in groups["order"]):
        problems.append(f"{origin}: no pin on a die edge")
    return groups, problems


def compare(expected, found):
    differences = []
    if expected["outline"] != found["outline"]:
        differences.append(f"outline: expected {'; '.join(expected['outline']['outline'])}, "
                           f"found {'; '.join(found['outline']['outline'])}")

    for section in ("pin", "supply"):
        for name in sorted(set(expected[section]) | set(found[section]), key=natural):
            want = sorted(expected[section].get(name, []))
            have = sorted(found[section].get(name, []))
            if not have:
                differences.append(f"{section} {name}: missing")
            elif not want:
                differences.append(f"{section} {name}: not in the reference ({'; '.join(have[:2])})")
            elif want != have:
                gone = [shape for shape in want if shape not in have]
                new = [shape for shape in have if shape not in want]
                counts = f" ({len(want)} shapes, {len(have)} found)" if len(want) != len(have) else ""
                differences.append(f"{section} {name}: expected {'; '.join(gone[:3]) or 'no other shape'}, "
                                   f"found {'; '.join(new[:3]) or 'no other shape'}{counts}")

    for edge in sorted(set(expected["order"]) | set(found["order"]), key=lambda edge: (edge not in EDGES, edge)):
        want = [name for _, name in sorted(expected["order"].get(edge, []))]
        have = [name for _, name in sorted(found["order"].get(edge, []))]
        if want != have:
            index = next((index for index, pair in enumerate(zip(want, have)) if pair[0] != pair[1]), min(len(want), len(have)))
            place = f"on the {edge} edge" if edge in EDGES else "off the die edges"
            differences.append(f"order {place}: {len(want)} pins expected, {len(have)} found, first apart at "
                               f"position {index + 1} (expected {want[index] if index < len(want) else 'none'}, "
                               f"found {have[index] if index < len(have) else 'none'})")

    for layer in sorted(set(expected["free"]) | set(found["free"])):
        want = expected["free"].get(layer, [])
        have = found["free"].get(layer, [])
        differences += [f"free {layer} {gap}: missing" for gap in want if gap not in have]
        differences += [f"free {layer} {gap}: not in the reference" for gap in have if gap not in want]
    return differences


def lef_text(path, revision):
    if revision:
        result = subprocess.run(["git", "show", f"{revision}:./{path}"], capture_output=True, text=True)
        if result.returncode:
            raise Unreadable(f"git show {revision}:./{path}: {result.stderr.strip()}")
        return result.stdout
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def write(args):
    try:
        records = footprint(read_abstract(lef_text(args.lef, args.revision), args.layer), args.layer)
    except Unreadable as error:
        sys.exit(f"abstract_footprint: {args.lef}: {error}")
    _, problems = grouped(records, args.lef)
    if problems:
        sys.exit("\n".join(f"abstract_footprint: {problem}" for problem in problems))
    where = f"{args.lef} at {args.revision}" if args.revision else args.lef
    source = f"{args.label}'s abstract ({where})" if args.label else where
    command = shlex.join(["python3", "scripts/abstract_footprint.py"] + sys.argv[1:])
    Path(args.footprint).write_text(f"# Generated from {source} by: {command}\n" + "\n".join(records) + "\n")
    counts = {section: sum(record.startswith(section + " ") for record in records) for section in SECTIONS}
    print(f"abstract_footprint: wrote {args.footprint}: " + ", ".join(f"{count} {section}" for section, count in counts.items()))


def check(args):
    differences = []
    try:
        lines = Path(args.footprint).read_text().splitlines()
        expected, differences = grouped([line for line in lines if line.strip() and not line.startswith("#")], args.footprint)
    except OSError as error:
        differences.append(f"cannot read {args.footprint}: {error.strerror}")

    # The reference names the layer of the reserved tracks in its free records.
    if not differences:
        layers = sorted(expected["free"])
        if len(layers) > 1:
            differences.append(f"{args.footprint}: free tracks on more than one layer ({' '.join(layers)})")
    if not differences:
        try:
            found, differences = grouped(footprint(read_abstract(lef_text(args.lef, None), layers[0]), layers[0]), args.lef)
        except Unreadable as error:
            differences.append(f"{args.lef}: {error}")
    if not differences:
        differences = compare(expected, found)
    for difference in differences:
        print(f"  {difference}")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"abstract_footprint: FAIL, {len(differences)} {noun}")
        return 1
    print("abstract_footprint: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the footprint of an abstract")
    writer.add_argument("lef")
    writer.add_argument("footprint")
    writer.add_argument("--revision", help="read the LEF at this git revision")
    writer.add_argument("--label", help="name of the release or run the abstract comes from, for the first line")
    writer.add_argument("--layer", default="M7", help="layer of the reserved tracks")
    checker = modes.add_parser("check", help="check an abstract against a footprint")
    checker.add_argument("lef")
    checker.add_argument("footprint")
    args = parser.parse_args()
    if args.mode == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
