#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"check_macro_power: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", required=True, help="locked limits, for the macro power the drop check adds")
    parser.add_argument("--least", nargs="+", required=True, metavar="MACRO=MW",
                        help="power that each instance of a macro must draw in the drop check")
    args = parser.parse_args()

    least = {}
    for item in args.least:
        name, _, milliwatts = item.partition("=")
        least[name] = float(milliwatts)

    limits_path = Path(args.limits)
    if not limits_path.is_file():
        fail(f"no limits file {limits_path}")
    added = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})

    table = Path(args.instances)
    if not table.is_file():
        fail(f"no instance table {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} has no header of the expected columns")

    # the drop check draws each macro at its view's power plus the limits' figure
    seen = {name: 0 for name in least}
    low = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        instance, cell = fields[0], fields[1]
        if cell not in least:
            continue
        try:
            own = 1000.0 * float(fields[5])
        except ValueError:
            fail(f"{table} line {number}: no power figure '{fields[5]}'")
        drawn = own + float(added.get(cell, 0.0))
        seen[cell] += 1
        state = "ok" if drawn >= least[cell] else "LOW"
        print(f"  {instance:48s} {cell:20s} view {own:6.3f} mW + {float(added.get(cell, 0.0)):.3f} = "
              f"{drawn:6.3f} mW, at least {least[cell]:.1f}  {state}")
        if drawn < least[cell]:
            low.append(instance)

    missing = [name for name, count in seen.items() if count == 0]
    if missing:
        fail(f"no instance of {', '.join(missing)} in {table}")
    if low:
        fail(f"{len(low)} macros draw less than the figure: {', '.join(low)}")
    print(f"check_macro_power: PASS, {sum(seen.values())} macros at or above their figures")


if __name__ == "__main__":
    main()
