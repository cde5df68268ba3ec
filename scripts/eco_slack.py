#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_leaves import Fault, Netlist, nanoseconds, read_rows, run, sign_off_cells  # noqa: E402

# Resizing clock buffers leaves the set of timed endpoints as it was, so more than a few endpoints
# timed in one run only means that the two runs were not timed alike.
ONE_RUN_LIMIT = 5


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"no ECO table {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[:3] == ["instance", "old_cell", "new_cell"]:
            continue
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise Fault(f"{path} line {number} is not 'instance old_cell new_cell reason', tab-separated")
        instance, old, new, _ = (field.strip() for field in fields)
        if instance in table:
            raise Fault(f"{path} line {number} names {instance} a second time")
        table[instance] = (old, new)
    if not table:
        raise Fault(f"{path} names no instance")
    return table


# Everything clocked from a changed instance moves with it, behind buffers, inverters and clock gates
# as well, so the walk goes on through those and stops at any other clocked instance.
def moved_instances(netlist, table):
    moved = {}
    for instance in table:
        if instance not in netlist.cells:
            raise Fault(f"{instance} of the table is not in the netlist")
        waiting = list(netlist.outputs.get(instance, {}).values())
        if not waiting:
            raise Fault(f"{instance} of the table drives no net")
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in netlist.loads.get(net, []):
                if load in netlist.buffers or netlist.is_gate(load):
                    waiting.extend(netlist.outputs[load].values())
                if load not in netlist.buffers:
                    moved[load] = instance
    if not moved:
        raise Fault("the table's instances clock no register")
    return moved


def slack_rows(path):
    rows = read_rows(path, ("slack", "cell"))
    slacks = {}
    for fields in rows["slack"]:
        if len(fields) != 6 or fields[0] not in ("max", "min"):
            raise Fault(f"{path}: slack row {fields[:5]} is not 'max|min check flag slack endpoint startpoint'")
        delay, check, _, value, endpoint, startpoint = fields
        key = (delay, check, endpoint)
        if key in slacks:
            raise Fault(f"{path}: two slack rows for {delay} {check} at {endpoint}")
        slacks[key] = (nanoseconds(value, f"{path}: slack at {endpoint}") * 1000.0, startpoint)
    if not slacks:
        raise Fault(f"{path} has no slack rows")
    return slacks, sign_off_cells(rows["cell"], path)


def scenes(folder):
    timing = Path(folder) / "timing"
    if not timing.is_dir():
        raise Fault(f"no timing folder in {folder}")
    found = sorted(f"{corner.parent.name}/{corner.name}" for corner in timing.glob("*/*") if corner.is_dir())
    if not found:
        raise Fault(f"no mode/corner folders in {timing}")
    return found


def instance_of(pin):
    return pin.rpartition("/")[0]


def compare(start, eco, moved, bar):
    groups = {}
    for key in sorted(set(start) | set(eco)):
        delay, check, endpoint = key
        entry = groups.setdefault(f"{delay} {check}", {
            "compared": 0, "on_path": 0, "only_start": [], "only_eco": [], "below": [],
            "change": None, "off": [None, None], "on": [None, None]})
        if key not in eco:
            entry["only_start"].append(endpoint)
            continue
        if key not in start:
            entry["only_eco"].append(endpoint)
            continue
        (before, start_from), (after, eco_from) = start[key], eco[key]
        entry["compared"] += 1
        pins = (endpoint, start_from, eco_from)
        side = "off"
        if any(instance_of(pin) in moved for pin in pins):
            entry["on_path"] += 1
            side = "on"
        worst = entry[side]
        worst[0] = before if worst[0] is None else min(worst[0], before)
        worst[1] = after if worst[1] is None else min(worst[1], after)
        if side == "on":
            continue
        change = round(after - before, 3)
        if entry["change"] is None or change < entry["change"][0]:
            entry["change"] = (change, endpoint, before, after)
        if change < -bar:
            entry["below"].append((change, endpoint, before, after))
    return groups


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def check(args):
    table = read_table(args.table)
    netlist = Netlist(args.netlist)
    moved = moved_instances(netlist, table)
    gates = sum(netlist.is_gate(name) for name in moved)
    registers = sum(name in netlist.clock_pins and not netlist.is_gate(name) for name in moved)
    others = sorted(name for name in moved if name not in netlist.clock_pins)
    print(f"table {args.table}: {len(table)} instances, clocking {registers} registers and {gates} clock gates"
          + (f", and {len(others)} other instances ({', '.join(others[:5])})" if others else ""))

    start_scenes = scenes(args.start)
    missing = sorted(set(start_scenes) - set(scenes(args.eco)))
    if missing:
        raise Fault(f"the ECO run has no timing of {', '.join(missing)}")

    report = []
    below = []
    problems = []
    unchanged = [instance for instance, (old, new) in table.items() if netlist.cells[instance] == old != new]
    if unchanged:
        print(f"note: {len(unchanged)} instances of the table still have their old cell in the netlist "
              f"({', '.join(unchanged[:4])}), so the ECO is not in this layout")
    print(f"slacks in ps, the ECO run against the start, at most {args.bar_ps:g} ps lower off the moved flops' paths")
    print(f"  {'scene':9s} {'check':17s} {'compared':>8s} {'on path':>7s} {'change':>7s} {'start':>8s} {'eco':>8s} "
          f"{'off start':>9s} {'off eco':>8s} {'on start':>8s} {'on eco':>8s} {'one run':>7s}")
    for scene in start_scenes:
        start, start_cells = slack_rows(Path(args.start) / "timing" / scene / "sta.tsv")
        eco, eco_cells = slack_rows(Path(args.eco) / "timing" / scene / "sta.tsv")

        # the table against both layouts
        for instance, (old, new) in table.items():
            if start_cells.get(instance) != old:
                raise Fault(f"{instance} is {start_cells.get(instance, 'absent')} in the start run's {scene}, "
                            f"not {old} as the table says")
            if eco_cells.get(instance) != netlist.cells[instance]:
                raise Fault(f"{instance} is {netlist.cells[instance]} in the netlist but "
                            f"{eco_cells.get(instance, 'absent')} in the ECO run's {scene}, so they are of "
                            "different layouts")
            if netlist.cells[instance] not in (old, new):
                raise Fault(f"{instance} is {netlist.cells[instance]} in the ECO layout, neither {old} nor {new}")

        groups = compare(start, eco, moved, args.bar_ps)
        one_run = 0
        for label, entry in groups.items():
            change = entry["change"] or (None, "", None, None)
            only = len(entry["only_start"]) + len(entry["only_eco"])
            one_run += only
            print(f"  {scene:9s} {label:17s} {entry['compared']:8d} {entry['on_path']:7d} {figure(change[0]):>7s} "
                  f"{figure(change[2]):>8s} {figure(change[3]):>8s} {figure(entry['off'][0]):>9s} "
                  f"{figure(entry['off'][1]):>8s} {figure(entry['on'][0]):>8s} {figure(entry['on'][1]):>8s} "
                  f"{only:7d}")
            if change[0] is not None and change[0] < 0:
                print(f"  {'':27s} worst change at {change[1]}")
            for title, names in (("start run only", entry["only_start"]), ("ECO run only", entry["only_eco"])):
                for name in names[:10]:
                    print(f"  {'':27s} {title}: {name}")
                if len(names) > 10:
                    print(f"  {'':27s} {title}: {len(names) - 10} more")
            for change_ps, endpoint, before, after in sorted(entry["below"])[:20]:
                print(f"  {'':27s} BELOW {change_ps:+.3f} ps at {endpoint} ({before:.3f} -> {after:.3f})")
            below.extend((*item, scene, label) for item in entry["below"])
            if entry["compared"] == entry["on_path"]:
                problems.append(f"no endpoint off the moved flops' paths in {scene} {label}")
            report.append([scene, label, entry["compared"], entry["on_path"], *change[1:], change[0],
                           *entry["off"], *entry["on"], len(entry["only_start"]), len(entry["only_eco"]),
                           len(entry["below"])])
        if one_run > ONE_RUN_LIMIT:
            print(f"  {scene}: {one_run} endpoints are timed in one run only, which is suspicious for a change "
                  "of clock buffers")
            problems.append(f"{one_run} endpoints of {scene} timed in one run only")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["scene", "check", "compared", "on_path", "worst_change_endpoint", "start_ps", "eco_ps",
                             "worst_change_ps", "off_path_worst_start_ps", "off_path_worst_eco_ps",
                             "on_path_worst_start_ps", "on_path_worst_eco_ps", "start_only", "eco_only", "below_bar"])
            for row in report:
                writer.writerow(["" if value is None else f"{value:.3f}" if isinstance(value, float) else value
                                 for value in row])

    print()
    if below:
        change, endpoint, _, _, scene, label = min(below)
        problems.insert(0, f"off the moved flops' paths, endpoints more than {args.bar_ps:g} ps below the start: "
                           f"{len(below)}, worst {endpoint} in {scene} {label} at {change:+.3f} ps")
    if problems:
        raise Fault("; ".join(problems))
    print(f"eco_slack: PASS, {len(start_scenes)} scenes, no endpoint off the moved flops' paths more than "
          f"{args.bar_ps:g} ps below the start")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="sign-off run of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="sign-off run of the ECO layout")
    parser.add_argument("--netlist", required=True, help="routed netlist of the ECO layout")
    parser.add_argument("--table", required=True, help="the ECO's cell table")
    parser.add_argument("--bar-ps", type=float, default=2.0,
                        help="largest slack loss in ps allowed off the moved flops' paths")
    parser.add_argument("--report", help="CSV with one row a scene and check")
    run("eco_slack", check, parser.parse_args())


if __name__ == "__main__":
    main()
