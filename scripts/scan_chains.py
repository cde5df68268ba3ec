#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*$", re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")
CLOCKS = ("clk", "cfg_clk")
RESETS = ("rst_n", "cfg_rst_n")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = []
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for statement in text.split(";"):
            match = PORT.match(statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports.append((name, direction))
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports.append((f"{name}[{bit}]", direction))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases.setdefault(match.group(2), []).append(match.group(1))
                self.drivers[match.group(1)] = ("assign", match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "wire"):
                continue
            cell, name, body = match.groups()
            name = name.strip().lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def stops(self, net, inversions=0, depth=0):
        # scan inputs and scan outputs behind a net, through buffers and inverters
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        if depth > 200:
            return found
        for name in self.aliases.get(net, []):
            found += self.stops(name, inversions, depth + 1)
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                output = self.pins[name].get("Y")
                if output:
                    found += self.stops(output, inversions + cell.startswith("INV"), depth + 1)
        return found

    def next_stop(self, net):
        found = self.stops(net)
        if len(found) != 1:
            raise ValueError(f"net {net} leads to {len(found)} scan inputs or outputs")
        return found[0]

    def clock_port(self, net, inversions=0, depth=0):
        # back through the clock tree and the clock gates to a port
        if net in CLOCKS:
            return net, inversions
        driver = self.drivers.get(net)
        if driver is None or depth > 100:
            raise ValueError(f"clock net {net} has no driver")
        if driver[0] == "assign":
            return self.clock_port(driver[1], inversions, depth + 1)
        name = driver[0]
        cell = self.cells[name]
        if cell.startswith("ICG"):
            return self.clock_port(self.pins[name]["CLK"], inversions, depth + 1)
        if re.match(r"(BUF|HB|INV)", cell):
            return self.clock_port(self.pins[name]["A"], inversions + cell.startswith("INV"), depth + 1)
        raise ValueError(f"clock net {net} is driven by {cell} {name}")


def trace(netlist, count):
    flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
    seen = set()
    chains = []
    faults = []
    for index in range(count):
        cells = []
        inversions = 0
        net = f"scan_in[{index}]"
        try:
            while True:
                kind, name, inverted = netlist.next_stop(net)
                inversions += inverted
                if kind == "port":
                    break
                if name in seen:
                    raise ValueError(f"{name} is met twice")
                seen.add(name)
                output = "QN" if "QN" in netlist.pins[name] else "Q"
                cells.append((name, inversions % 2, output))
                inversions = output == "QN"
                net = netlist.pins[name][output]
            if name != f"scan_out[{index}]":
                raise ValueError(f"ends at {name}")
            domains = {netlist.clock_port(netlist.pins[cell[0]]["CLK"]) for cell in cells}
            if len(domains) != 1 or next(iter(domains))[1] % 2:
                raise ValueError(f"clocked from {sorted(domains)}")
        except (ValueError, KeyError) as error:
            faults.append(f"chain {index}: {error}")
            continue
        chains.append({
            "name": f"chain_{index}",
            "scan_in": f"scan_in[{index}]",
            "scan_out": name,
            "clock": next(iter(domains))[0],
            "cells": cells,
            "output_inverted": inversions % 2,
        })
    if seen != flops:
        faults.append(f"{len(flops - seen)} of {len(flops)} scan flops are on no chain")
    return chains, faults


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def write_def(path, chains, design, units, source):
    lines = [
        f"# generated by make handoff (scripts/scan_chains.py) from {source}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        lines += [
            f"  - {chain['name']}",
            f"    + PARTITION {chain['clock']}",
            f"    + START PIN {chain['scan_in']}",
            "    + ORDERED",
        ]
        lines += [f"      {def_name(cell)} ( IN SI ) ( OUT {output} )" for cell, _, output in chain["cells"]]
        lines.append(f"    + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def group(names):
    # eight names a line
    rows = [" + ".join(f'"{name}"' for name in names[first:first + 8]) for first in range(0, len(names), 8)]
    return "'" + "\n        + ".join(rows) + "'"


def values(code, count):
    return code * count if count < 4 else f"\\r{count} {code}"


def shift_period(path):
    # both clock ports in phase on one period, in ps
    periods = {}
    for options, port in re.findall(r"^\s*create_clock\s+(.*?)\[get_ports\s+(\w+)\]", Path(path).read_text(), re.M):
        period = re.search(r"-period\s+([\d.]+)", options)
        if period and "-waveform" not in options:
            periods[port] = float(period.group(1))
    if set(periods) != set(CLOCKS) or len(set(periods.values())) != 1:
        raise ValueError(f"{path} gives the clocks {periods}")
    return periods[CLOCKS[0]] / 1000


def write_stil(path, chains, ports, design, source, period):
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    controls = CLOCKS + RESETS + ("scan_en", "scan_mode")
    data_in = [name for name in inputs if name not in controls and not name.startswith("scan_in[")]
    spare = [name for name in inputs if name.startswith("scan_in[") and name not in scan_in]
    if spare:
        raise ValueError(f"scan inputs on no chain: {spare}")

    signals = []
    for name, direction in ports:
        kind = {"input": "In", "output": "Out", "inout": "InOut"}[direction]
        attribute = " { ScanIn; }" if name in scan_in else " { ScanOut; }" if name in scan_out else ";"
        signals.append(f'    "{name}" {kind}{attribute}')

    # A mark stands before each cell whose data arrive inverted, and a last one when the scan
    # output is inverted from the last cell.
    structures = []
    for chain in chains:
        marks = [f'{"! " if inverted else ""}"{cell}"' for cell, inverted, _ in chain["cells"]]
        if chain["output_inverted"]:
            marks.append("!")
        inversion = (sum(cell[1] for cell in chain["cells"]) + chain["output_inverted"]) % 2
        cells = "\n".join(f"            {mark}" for mark in marks)
        structures.append(f"""    ScanChain "{chain['name']}" {{
        ScanLength {len(chain['cells'])};
        ScanIn "{chain['scan_in']}";
        ScanOut "{chain['scan_out']}";
        ScanInversion {inversion};
        ScanMasterClock "{chain['clock']}";
        ScanCells
{cells};
    }}""")

    data_zero = values("0", len(data_in))
    scan_zero = values("0", len(scan_in))
    outputs_off = values("X", len(outputs))
    signals = "\n".join(signals)
    structures = "\n".join(structures)

    # The clocks rise 2 ns before the end of the cycle and fall within it. Inputs therefore change
    # 2 ns after the edge before, and outputs are strobed 2 ns before the next, inside the 3 ns
    # budgets that the shift constraints give the scan ports.
    rise, fall, strobe = (f"{time:g}ns" for time in (period - 2, period - 1, period - 4))
    text = f"""STIL 1.0;

// generated by make handoff (scripts/scan_chains.py) from {source}

Header {{
    Title "{design} scan protocol";
    Source "{source}";
}}

Signals {{
{signals}
}}

SignalGroups {{
    "clocks" = {group(CLOCKS)};
    "resets" = {group(RESETS)};
    "data_in" = {group(data_in)};
    "_pi" = {group(inputs)};
    "_po" = {group(outputs)};
    "_si" = {group(scan_in)} {{ ScanIn; }}
    "_so" = {group(scan_out)} {{ ScanOut; }}
}}

ScanStructures {{
{structures}
}}

Timing {{
    WaveformTable "scan" {{
        Period '{period:g}ns';
        Waveforms {{
            "_pi" {{ 01N {{ '0ns' D/U/N; }} }}
            "clocks" {{ P {{ '0ns' D; '{rise}' U; '{fall}' D; }} }}
            "_po" {{ LHX {{ '0ns' X; '{strobe}' L/H/X; }} }}
        }}
    }}
}}

Procedures {{
    "load_unload" {{
        W "scan";
        C {{
            "clocks" = 00; "resets" = 11; "scan_en" = 1; "scan_mode" = 1;
            "data_in" = {data_zero}; "_si" = {scan_zero}; "_po" = {outputs_off};
        }}
        "pre_shift": V {{ "clocks" = 00; }}
        Shift {{
            V {{ "_si" = {values("#", len(scan_in))}; "_so" = {values("#", len(scan_out))}; "clocks" = PP; }}
        }}
    }}
    "capture" {{
        W "scan";
        C {{
            "clocks" = 00; "resets" = 11; "scan_en" = 0; "scan_mode" = 1;
            "_si" = {scan_zero}; "_po" = {outputs_off};
        }}
        "force_measure": V {{ "data_in" = {values("#", len(data_in))}; "_po" = {values("#", len(outputs))}; }}
        "pulse": V {{ "clocks" = PP; "_po" = {outputs_off}; }}
    }}
}}

MacroDefs {{
    "test_setup" {{
        W "scan";
        C {{
            "clocks" = 00; "resets" = 11; "scan_en" = 0; "scan_mode" = 1;
            "data_in" = {data_zero}; "_si" = {scan_zero}; "_po" = {outputs_off};
        }}
        V {{ "clocks" = 00; }}
    }}
}}
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the same layout, for its units")
    parser.add_argument("--sdc", required=True, help="shift mode constraints, for the clock period")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--design", default="mbr")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--stil-out", required=True)
    args = parser.parse_args()

    try:
        period = shift_period(args.sdc)
    except (OSError, ValueError) as error:
        print(f"scan_chains: FAIL, {error}")
        sys.exit(1)

    units = None
    with open(args.layout) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = match.group(1)
                break
            if line.startswith(("COMPONENTS", "DIEAREA")):
                break
    if units is None:
        print(f"scan_chains: FAIL, no UNITS line in {args.layout}")
        sys.exit(1)

    netlist = Netlist(args.netlist)
    chains, faults = trace(netlist, args.chains)
    for chain in chains:
        print(f"{chain['name']}: {len(chain['cells'])} flops on {chain['clock']}, "
              f"{chain['scan_in']} to {chain['scan_out']}")
    for fault in faults:
        print(fault)
    if faults or len(chains) != args.chains:
        print(f"scan_chains: FAIL ({len(faults)})")
        sys.exit(1)

    write_def(args.def_out, chains, args.design, units, args.netlist)
    try:
        write_stil(args.stil_out, chains, netlist.ports, args.design, args.netlist, period)
    except ValueError as error:
        print(f"scan_chains: FAIL, {error}")
        sys.exit(1)
    flops = sum(len(chain["cells"]) for chain in chains)
    print(f"scan_chains: PASS, {len(chains)} chains of {flops} flops in {args.def_out} and {args.stil_out}")


if __name__ == "__main__":
    main()
