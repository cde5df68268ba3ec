#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="comparison written by check_timing_model.py")
    parser.add_argument("--port", required=True, help="port name, bits included")
    parser.add_argument("--kind", required=True, help="setup, hold or another kind of the report")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        with open(args.report, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"check_safe_side: FAIL, {error}")
        sys.exit(1)
    pattern = re.compile(re.escape(args.port) + r"(\[\d+\])?$")
    arcs = [row for row in rows if row.get("kind") == args.kind and pattern.match(row.get("port", ""))]
    if not arcs:
        print(f"check_safe_side: FAIL, no {args.kind} arc at {args.port} in {args.report}")
        sys.exit(1)
    try:
        differences = [(float(row["difference"]), row) for row in arcs]
    except ValueError as error:
        print(f"check_safe_side: FAIL, unreadable difference in {args.report}: {error}")
        sys.exit(1)

    optimistic = [(value, row) for value, row in differences if value < -args.tolerance]
    low = min(differences, key=lambda item: item[0])
    high = max(differences, key=lambda item: item[0])
    describe = lambda item: f"{item[0]:+.2f} ps ({item[1]['corner']} {item[1]['port']} {item[1]['arc']})"
    if optimistic:
        print(f"check_safe_side: FAIL, {len(optimistic)} of {len(arcs)} {args.kind} arcs at {args.port} read below "
              f"the block by more than {args.tolerance} ps, first {describe(optimistic[0])}")
        sys.exit(1)
    print(f"check_safe_side: PASS, {len(arcs)} {args.kind} arcs at {args.port} from {describe(low)} to {describe(high)} "
          f"against the block, none below it by more than {args.tolerance} ps")


if __name__ == "__main__":
    main()
