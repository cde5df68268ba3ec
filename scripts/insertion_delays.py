#!/usr/bin/env python3
"""Print the clock insertion delays of the hand-off timing models, as the integration notes give them.

Each model's min_clock_tree_path and max_clock_tree_path arcs on clk and cfg_clk are read for a rising
edge with a 20 ps transition at the port, one row a corner. A missing arc or model is an error.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_timing_model as model  # noqa: E402

CLOCKS = ("clk", "cfg_clk")
TRANSITION_PS = 20.0


def delays(path, design):
    pins = model.read_model(path, design)
    row = []
    for clock in CLOCKS:
        if clock not in pins:
            raise model.Fault(f"{path}: no pin {clock}")
        for kind in ("min", "max"):
            arcs = [arc for arc in pins[clock]["timing"] if arc["type"] == f"{kind}_clock_tree_path"]
            if len(arcs) != 1 or "cell_rise" not in arcs[0]["tables"]:
                raise model.Fault(f"{path}: {len(arcs)} {kind}_clock_tree_path arcs with a rising table on {clock}")
            row.append(arcs[0]["tables"]["cell_rise"].at(input_net_transition=TRANSITION_PS))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="mbr")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBERTY"), required=True)
    args = parser.parse_args()
    print("corner  " + "  ".join(f"{clock} {kind}" for clock in CLOCKS for kind in ("min", "max")) + "  (ps)")
    try:
        for name, path in args.corner:
            print(f"{name:<6}  " + "  ".join(f"{value:.1f}" for value in delays(path, args.design)))
    except (model.Fault, OSError) as error:
        print(f"insertion_delays: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
