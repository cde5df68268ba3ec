#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "mbr"
BENCH_TOP = "mbr_tb"


def rtl_files(listing, source):
    words = []
    for line in (ROOT / source / listing).read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if line:
            words.append((source / line).as_posix())
    return words


# Unit testbenches of their own (a module named *_tb other than the top bench) stay out of the list. So do checks
# bound into the design's modules, because the sign-off refuses a bench that reaches inside the design.
def in_bench(path):
    text = path.read_text()
    own_bench = re.search(rf"^\s*module\s+(?!{BENCH_TOP}\b)\w+_tb\b", text, re.M)
    bound = re.search(r"^\s*bind\s+\w+", text, re.M)
    return not own_bench and not bound


def bench_files(source):
    tb = ROOT / source / "tb"
    found = sorted(path.relative_to(ROOT).as_posix() for path in tb.glob("mbr_*.sv") if in_bench(path))
    first = [(source / "tb/mbr_model_pkg.sv").as_posix()]
    last = [(source / f"tb/{BENCH_TOP}.sv").as_posix()]
    packages = [name for name in found if name.endswith("_pkg.sv") and name not in first]
    modules = [name for name in found if name not in first + last + packages]
    return first + packages + modules + last


# The runs are the tests that the bench's own run selection names. The random run covers seeds 1 and 2 in one
# simulation, since the sign-off bench takes at most twelve runs.
SEEDS = {"random": [1]}
# The sizing run measures the rate over many draws for the specification's Sizing table (make sizing) and checks
# no limit of its own, so the sign-off does not run it.
NOT_SIGNED_OFF = {"sizing"}


def bench_runs(source):
    text = (ROOT / source / f"tb/{BENCH_TOP}.sv").read_text()
    tests = re.findall(r'^\s*"(\w+)"\s*:\s*run_\w+', text, re.M)
    if not tests:
        sys.exit("design_json: no tests found in the bench's run selection")
    runs = []
    for test in tests:
        if test in NOT_SIGNED_OFF:
            continue
        if test in SEEDS:
            runs += [f"+test={test} +seed={seed}" for seed in SEEDS[test]]
        else:
            runs.append(f"+test={test}")
    return runs


def design(listing, source):
    macros = [
        {"name": name, "model": f"tb/models/{name}.sv"}
        for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
    ]
    return {
        "top": TOP,
        "files": rtl_files(listing, source),
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": BENCH_TOP,
            "files": bench_files(source),
            "inc": [],
            "data": [],
            "plusargs": bench_runs(source),
        },
        "spec": "doc/plan.rst",
        "model": (source / "tb/mbr_model_pkg.sv").as_posix(),
        "macros": macros,
        "platform": "asap7",
        "flow": {
            "config": "flow/settings.tcl",
            "sdc": ["constraints/mbr_func.sdc", "constraints/mbr_shift.sdc"],
        },
        "goal": {"figure": "mb_cycles_times_lanes", "claimed": None},
        "lineage": {
            "kind": "own",
            "documents": [
                "SMPTE 421M, VC-1 Compressed Video Bitstream Format and Decoding Process",
                "MultimediaWiki, VC-1 Tables",
            ],
        },
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-list", default="rtl/files.f")
    parser.add_argument("--eco", help="an ECO whose patched copy of rtl/ and tb/ the design names")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # An ECO's design reads the copy that make applies its patch to, and lives under designs/.
    source = Path(".")
    path = ROOT / "design.json"
    if args.eco:
        source = Path(f"build/{TOP}_{args.eco}/src")
        path = ROOT / "designs" / f"{TOP}_{args.eco}.json"
        if not (ROOT / source / args.rtl_list).is_file():
            sys.exit(f"design_json: no patched copy in {source}; run make {args.eco}-source")
    text = json.dumps(design(args.rtl_list, source), indent=2) + "\n"
    if args.write:
        path.parent.mkdir(exist_ok=True)
        path.write_text(text)
        print(f"design_json: wrote {path.relative_to(ROOT)}")
    elif not path.exists() or path.read_text() != text:
        sys.exit(f"design_json: {path.relative_to(ROOT)} differs from the RTL list and the bench; run make design-json")
    else:
        print("design_json: PASS")


if __name__ == "__main__":
    main()
