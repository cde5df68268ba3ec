#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = {}
        self.loads = {}
        self.outputs = {}
        self.aliases = {}
        for statement in text.split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.aliases.setdefault(match.group(2), []).append(match.group(1))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name, body = match.groups()
            name = name.strip().lstrip("\\")
            self.cells[name] = cell
            for pin, net in PIN.findall(body):
                net = net.strip()
                if pin in OUTPUT_PINS:
                    self.outputs[name] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def stops(self, net, inversions=0, depth=0):
        # scan inputs and scan outputs behind a net, through buffers and inverters
        found = []
        for name in [net] + self.aliases.get(net, []):
            if name.startswith("scan_out["):
                found.append(("port", name, inversions))
        if depth > 200:
            return found
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", cell) and name in self.outputs:
                found += self.stops(self.outputs[name], inversions + cell.startswith("INV"), depth + 1)
        return found

    def next_stop(self, net):
        found = self.stops(net)
        if len(found) != 1:
            raise ValueError(f"net {net} leads to {len(found)} scan inputs or outputs")
        return found[0]


def plusargs(path):
    description = json.loads(Path(path).read_text())
    words = []
    for chain in description["chains"]:
        words.append(f"+length{chain['index']}={chain['length']}")
        words.append(f"+invert{chain['index']}={chain['inverting']}")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--control-chain", type=int, default=15)
    parser.add_argument("--shift-mhz", type=int, default=100)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", action="store_true")
    args = parser.parse_args()

    if args.plusargs:
        print(plusargs(args.out))
        return

    netlist = Netlist(args.netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
    seen = set()
    chains = []
    faults = 0
    for index in range(args.chains):
        order = []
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
                order.append(name)
                # SDFH drives QN only
                inversions += 1
                net = netlist.outputs[name]
        except (ValueError, KeyError) as error:
            print(f"chain {index}: {error}")
            faults += 1
            continue
        if name != f"scan_out[{index}]":
            print(f"chain {index}: ends at {name}")
            faults += 1
        chains.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": name,
            "clock": "cfg_clk" if index == args.control_chain else "clk",
            "length": len(order),
            "inverting": inversions % 2,
            "order": order,
        })
        print(f"chain {index}: {len(order)} flops on {chains[-1]['clock']}, {'inverting' if inversions % 2 else 'in phase'}")

    if seen != scan_flops:
        print(f"{len(scan_flops - seen)} of {len(scan_flops)} scan flops are on no chain")
        faults += 1
    if not chains or faults:
        print(f"scan_chains: FAIL ({faults})")
        sys.exit(1)

    description = {
        "design": "mbr",
        "netlist": args.netlist,
        "enable": {"port": "scan_en", "active": 1},
        "mode": {"port": "scan_mode", "active": 1},
        "shift_clocks": [{"port": port, "edge": "rise", "mhz": args.shift_mhz} for port in ("clk", "cfg_clk")],
        "chains": chains,
    }
    Path(args.out).write_text(json.dumps(description, indent=1) + "\n")
    print(f"scan_chains: PASS, {len(chains)} chains of {len(seen)} flops in {args.out}")


if __name__ == "__main__":
    main()
