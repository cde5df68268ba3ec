#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|("[^"]*"|'[^']*'|[{};=:!]|[^\s{};=:!"']+)""", re.S)
CLOCKS = ("clk", "cfg_clk")
HELD = ("rst_n", "cfg_rst_n", "scan_en", "scan_mode")


class DescriptionError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise DescriptionError(f"unreadable text at {text[position:position + 40]!r}")
        if match.group(1):
            found.append(match.group(1))
        position = match.end()
    return found


def statements(words, position=0):
    # each statement is its words and, for a block, the statements inside it
    found = []
    current = []
    while position < len(words):
        word = words[position]
        position += 1
        if word == ";":
            found.append((current, None))
            current = []
        elif word == "{":
            inner, position = statements(words, position)
            found.append((current, inner))
            current = []
        elif word == "}":
            if current:
                raise DescriptionError(f"statement {' '.join(current)} has no end")
            return found, position
        else:
            current.append(word)
    if current:
        raise DescriptionError(f"statement {' '.join(current)} has no end")
    return found, position


def name(word):
    return word[1:-1] if word.startswith('"') else word


def block(tree, *path):
    for head, inner in tree:
        if inner is not None and [name(word) for word in head[:len(path)]] == list(path):
            return inner
    raise DescriptionError(f"no {' '.join(path)} block")


def expand(words):
    # waveform characters, \rN repeating the word after it
    expanded = ""
    repeat = 1
    for word in words:
        match = re.fullmatch(r"\\r(\d+)", word)
        if match:
            repeat = int(match.group(1))
        else:
            expanded += word * repeat
            repeat = 1
    return expanded


def read_stil(path):
    tree, _ = statements(tokens(Path(path).read_text()))
    signals = {}
    for head, _ in block(tree, "Signals"):
        signals[name(head[0])] = head[1]
    groups = {signal: [signal] for signal in signals}
    for head, _ in block(tree, "SignalGroups"):
        if len(head) != 3 or head[1] != "=" or not head[2].startswith("'"):
            raise DescriptionError(f"signal group {' '.join(head)} is not a sum of signals")
        members = [name(member.strip()) for member in head[2][1:-1].split("+")]
        unknown = [member for member in members if member not in signals]
        if unknown:
            raise DescriptionError(f"group {head[0]} names unknown signals {unknown}")
        groups[name(head[0])] = members

    period = None
    for head, inner in block(tree, "Timing"):
        for statement, _ in inner or []:
            if statement and statement[0] == "Period":
                period = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", statement[1])
    if not period:
        raise DescriptionError("no waveform table with a period in ns")

    def assign(values, statement):
        if len(statement) < 3 or statement[1] != "=":
            raise DescriptionError(f"unreadable assignment {' '.join(statement)}")
        members = groups.get(name(statement[0]))
        codes = expand(statement[2:])
        if members is None or len(codes) != len(members):
            raise DescriptionError(f"{' '.join(statement)} does not fit its group")
        values.update(zip(members, codes))

    # values of every input in the shift cycles of load_unload
    shift = {}
    shift_vectors = 0
    for head, inner in block(block(tree, "Procedures"), "load_unload"):
        if head and head[0] == "Shift":
            for vector, values in inner:
                if vector == ["V"]:
                    shift_vectors += 1
                    for statement, _ in values:
                        assign(shift, statement)
        elif head and head[-1] in ("C", "Condition", "V", "Vector"):
            for statement, _ in inner:
                assign(shift, statement)
    if shift_vectors != 1:
        raise DescriptionError(f"load_unload has {shift_vectors} shift vectors")

    chains = []
    for head, inner in block(tree, "ScanStructures"):
        if head[0] != "ScanChain" or inner is None:
            continue
        chain = {"name": name(head[1]), "cells": [], "marks": []}
        for statement, _ in inner:
            keyword = statement[0]
            if keyword == "ScanCells":
                inverted = 0
                for word in statement[1:]:
                    if word == "!":
                        inverted ^= 1
                    else:
                        chain["cells"].append(name(word))
                        chain["marks"].append(inverted)
                        inverted = 0
                chain["output_inverted"] = inverted
            elif keyword in ("ScanLength", "ScanInversion"):
                chain[keyword] = int(statement[1])
            elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[keyword] = name(statement[1])
        missing = [key for key in ("ScanLength", "ScanInversion", "ScanIn", "ScanOut", "ScanMasterClock")
                   if key not in chain]
        if missing or not chain["cells"]:
            raise DescriptionError(f"{chain['name']} has no {missing or 'ScanCells'}")
        chains.append(chain)
    if not chains:
        raise DescriptionError("no scan chains")
    return signals, shift, float(period.group(1)), chains


def read_def(path):
    text = Path(path).read_text()
    section = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        raise DescriptionError(f"no SCANCHAINS section in {path}")
    chains = {}
    for entry in section.group(2).split(";"):
        words = re.findall(r"\(|\)|[^\s()]+", entry)
        if not words:
            continue
        if words[0] != "-":
            raise DescriptionError(f"unreadable scan chain {' '.join(words[:4])}")
        chain = {"cells": [], "pins": []}
        chains[words[1]] = chain
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise DescriptionError(f"{words[1]}: unreadable {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("START", "STOP"):
                if words[position] != "PIN":
                    raise DescriptionError(f"{words[1]}: {keyword} is not a pin")
                chain[keyword] = words[position + 1]
                position += 2
            elif keyword == "PARTITION":
                chain[keyword] = words[position]
                position += 1
                if words[position:position + 1] == ["MAXBITS"]:
                    position += 2
            elif keyword == "ORDERED":
                while position < len(words) and words[position] != "+":
                    cell = words[position].replace("\\", "")
                    pins = {}
                    position += 1
                    while position < len(words) and words[position] == "(":
                        pins[words[position + 1]] = words[position + 2]
                        position += 4
                    chain["cells"].append(cell)
                    chain["pins"].append(pins)
            else:
                raise DescriptionError(f"{words[1]}: {keyword} is not read")
    if len(chains) != int(section.group(1)):
        raise DescriptionError(f"SCANCHAINS {section.group(1)} lists {len(chains)} chains")
    return chains


def port_bit(signal, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", signal)
    if not match:
        raise DescriptionError(f"{signal} is not a bit of {port}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--scope", default="mbr_scan_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        signals, shift, period, chains = read_stil(args.stil)
        layout = read_def(args.layout)
        inputs = [signal for signal, kind in signals.items() if kind == "In"]
        unstated = [signal for signal in inputs if signal not in shift]
        if unstated:
            raise DescriptionError(f"load_unload states no value for {unstated[:8]}")
        clocks = [signal for signal in CLOCKS if shift[signal] != "P"]
        if clocks:
            raise DescriptionError(f"{clocks} do not pulse in the shift vector")
        loose = [signal for signal in HELD if shift[signal] not in "01"]
        if loose:
            raise DescriptionError(f"{loose} are not held in shift")
        # the bench holds every input that is not a clock, scan input or held control at 0
        others = [signal for signal in inputs if signal not in CLOCKS + HELD and shift[signal] != "#"
                  and shift[signal] != "0"]
        if others:
            raise DescriptionError(f"inputs held other than at 0 in shift: {others[:8]}")

        for chain in chains:
            if chain["ScanLength"] != len(chain["cells"]):
                raise DescriptionError(f"{chain['name']}: ScanLength {chain['ScanLength']} "
                                       f"for {len(chain['cells'])} cells")
            parity = (sum(chain["marks"]) + chain["output_inverted"]) % 2
            if chain["ScanInversion"] != parity:
                raise DescriptionError(f"{chain['name']}: ScanInversion {chain['ScanInversion']} "
                                       f"against marks of parity {parity}")
            if chain["ScanMasterClock"] not in CLOCKS:
                raise DescriptionError(f"{chain['name']}: master clock {chain['ScanMasterClock']}")
            physical = layout.get(chain["name"])
            if physical is None:
                raise DescriptionError(f"{chain['name']} is not in the DEF")
            if (physical.get("START"), physical.get("STOP"), physical.get("PARTITION")) != \
                    (chain["ScanIn"], chain["ScanOut"], chain["ScanMasterClock"]):
                raise DescriptionError(f"{chain['name']}: DEF and STIL differ in ports or clock")
            if physical["cells"] != chain["cells"]:
                first = next((index for index, pair in enumerate(zip(physical["cells"], chain["cells"]))
                              if pair[0] != pair[1]), min(len(physical["cells"]), len(chain["cells"])))
                raise DescriptionError(f"{chain['name']}: DEF and STIL differ from cell {first} on")
            if any(set(pins) != {"IN", "OUT"} for pins in physical["pins"]):
                raise DescriptionError(f"{chain['name']}: a cell without its IN and OUT pins in the DEF")
            chain["pins"] = physical["pins"]
            chain["in_bit"] = port_bit(chain["ScanIn"], "scan_in")
            chain["out_bit"] = port_bit(chain["ScanOut"], "scan_out")
        if len(layout) != len(chains):
            raise DescriptionError(f"the DEF has {len(layout)} chains, the STIL {len(chains)}")
    except (DescriptionError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_bench: FAIL, {error}")
        sys.exit(1)

    cells = sum(len(chain["cells"]) for chain in chains)
    first = []
    parity = []
    probes = []
    for chain in chains:
        first.append(len(probes))
        inverted = 0
        for cell, mark, pins in zip(chain["cells"], chain["marks"], chain["pins"]):
            inverted ^= mark
            parity.append(inverted)
            inverting = "~" if pins["OUT"].endswith("N") else ""
            state = f"{inverting}{args.scope}.\\{cell} .{pins['OUT']}"
            data = f"{args.scope}.\\{cell} .{pins['IN']}"
            probes.append((state, data))

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    parity_hex = f"{int(''.join(str(bit) for bit in reversed(parity)), 2):x}"
    lines = [
        f"// generated by make check-scan (scripts/scan_bench.py) from {args.stil} and {args.layout}",
        "package mbr_scan_chains_pkg;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CELLS = {cells};",
        f"  localparam real PERIOD_NS = {period};",
    ]
    lines += [f"  localparam bit SHIFT_{signal.upper()} = 1'b{shift[signal]};" for signal in HELD]
    lines += [
        f"  localparam int SCAN_IN [CHAINS] = {array(chain['in_bit'] for chain in chains)};",
        f"  localparam int SCAN_OUT [CHAINS] = {array(chain['out_bit'] for chain in chains)};",
        f"  localparam int LENGTH [CHAINS] = {array(len(chain['cells']) for chain in chains)};",
        f"  localparam int FIRST [CHAINS] = {array(first)};",
        f"  localparam bit INVERT [CHAINS] = {array(chain['ScanInversion'] for chain in chains)};",
        f"  localparam bit ON_CFG_CLK [CHAINS] = {array(int(chain['ScanMasterClock'] == 'cfg_clk') for chain in chains)};",
        f"  localparam bit [CELLS-1:0] PARITY = {cells}'h{parity_hex};",
        "endpackage",
        "",
        "module mbr_scan_cells (",
        "  output logic [mbr_scan_chains_pkg::CELLS-1:0] state,",
        "  output logic [mbr_scan_chains_pkg::CELLS-1:0] data",
        ");",
    ]
    for index, (state, data) in enumerate(probes):
        lines.append(f"  assign state[{index}] = {state};")
        lines.append(f"  assign data[{index}] = {data};")
    lines += ["endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"scan_bench: {len(chains)} chains of {cells} cells from {args.stil}")


if __name__ == "__main__":
    main()
