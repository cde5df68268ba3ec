#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique"]


def fail(message):
    print(f"macro_clock_bench: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="the bound clock check")
    parser.add_argument("--design", default="design.json", help="the design description that names RTL and bench")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("no verilator on the path")
    if not (ROOT / args.design).is_file():
        fail(f"no design description {args.design}")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    if args.check in bench["files"]:
        fail(f"{args.check} is already in the bench")
    sources = args.models + design["files"] + bench["files"][:-1] + [args.check, bench["files"][-1]]
    for source in sources:
        if not (ROOT / source).is_file():
            fail(f"no file {source}")
    period = design["clocks"][0]["period_ns"]

    # build
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = ["verilator", *BUILD_FLAGS, "-j", str(args.threads), "--Mdir", str(out / "obj"),
               "--top-module", bench["top"], "-o", "bench", *sources]
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = out / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        fail(f"the bench did not build, see {out / 'build.log'}")

    # runs
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = out / f"run.{name}.log"
        command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
        try:
            run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            text = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired:
            text, code = "", "time-out"
        log_path.write_text(text)
        # the simulator's own closing report follows the bench's last line
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        errors = [line for line in lines if "%Error" in line or "BENCH FAIL" in line]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not errors
        print(f"  {name:28s} {'pass' if passed else 'FAIL'}"
              + ("" if passed else f"  exit {code}: {(errors or lines or ['no output'])[0][:140]}"))
        failed += not passed
    if failed:
        fail(f"{failed} of {len(bench['plusargs'])} runs")
    print(f"macro_clock_bench: PASS, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
