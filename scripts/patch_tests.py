#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_clock_bench import BUILD_FLAGS, ROOT  # noqa: E402


def fail(message):
    print(f"patch_tests: FAIL, {message}")
    sys.exit(1)


def read_design(path):
    if not (ROOT / path).is_file():
        fail(f"no design description {path}")
    return json.loads((ROOT / path).read_text())


def build(name, models, rtl, bench, out, threads):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    sources = models + rtl + bench["files"]
    for source in sources:
        if not (ROOT / source).is_file():
            fail(f"no file {source}")
    command = ["verilator", *BUILD_FLAGS, "-j", str(threads), "--Mdir", str(folder / "obj"),
               "--top-module", bench["top"], "-o", "bench", *sources]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        fail(f"the {name} bench did not build, see {folder / 'build.log'}")
    return binary


def run(binary, plusargs, period, log_path, timeout):
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = "", "time-out"
    log_path.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "%Error" in line or "BENCH FAIL" in line]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures
    return passed, text, code


# The runs that a patch changes must pass with the patched RTL and fail without it, each with the
# message of the case that the patch mends, so that the new tests are seen to catch the old design.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the patched design description")
    parser.add_argument("--base", default="design.json", help="the design description without the patch")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True,
                        help="RUN:TEXT: a run of the patched bench and a text that it prints on the base RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("no verilator on the path")
    patched = read_design(args.design)
    base = read_design(args.base)
    expected = {}
    for item in args.expect:
        name, _, text = item.partition(":")
        if not name or not text:
            fail(f"--expect {item} is not RUN:TEXT")
        if name not in patched["bench"]["plusargs"]:
            fail(f"{name} is not a run of {args.design}")
        expected.setdefault(name, []).append(text)
    period = patched["clocks"][0]["period_ns"]

    # both builds at once
    out = Path(args.out)
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(build, name, args.models, design["files"], patched["bench"], out, args.threads)
                for name, design in (("patched", patched), ("base", base))}
        binaries = {name: job.result() for name, job in jobs.items()}

    failed = 0
    for name, texts in expected.items():
        label = name.replace("+", "").replace(" ", ",")
        passed, _, code = run(binaries["patched"], name, period, out / f"patched.{label}.log", args.timeout)
        base_passed, base_text, _ = run(binaries["base"], name, period, out / f"base.{label}.log", args.timeout)
        missing = [text for text in texts if text not in base_text]
        caught = not base_passed and not missing
        print(f"  {label:24s} patched RTL {'pass' if passed else f'FAIL (exit {code})'}, RTL without the patch "
              + ("fails with each expected message" if caught else
                 "passes" if base_passed else f"fails without {missing[0]!r}"))
        failed += not (passed and caught)
    if failed:
        fail(f"{failed} of {len(expected)} runs")
    print(f"patch_tests: PASS, {len(expected)} runs fail on the RTL without the patch and pass with it")


if __name__ == "__main__":
    main()
