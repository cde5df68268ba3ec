#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# withdrawn by the new memory release: left off the list, and its views are never copied
WITHDRAWN = ["fakeram_256x128"]
MACRO_PATTERN = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
VTS = ["R", "L", "SL"]
CORNERS = ["SS", "TT", "FF"]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def stdcell_libs(lib_dir, vt, corner):
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
    found = []
    for group in LIB_GROUPS:
        pattern = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"
        matches = sorted(lib_dir.glob(pattern))
        if not matches:
            sys.exit(f"kit: no Liberty for {group} {flavour} {corner} in {lib_dir}")
        # the oldest release of each group is the one the kit's LEF was drawn for
        found.append(matches[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"

    installed = sorted(path.stem for path in lef_dir.glob("*.lef") if MACRO_PATTERN.match(path.stem))
    macros = [name for name in installed if name not in WITHDRAWN]
    missing = [name for name in macros if not (lib_dir / f"{name}.lib").exists()]
    if missing:
        sys.exit(f"kit: macros without Liberty: {' '.join(missing)}")

    if out.exists():
        shutil.rmtree(out)
    (out / "macros").mkdir(parents=True)

    for name in macros:
        shutil.copy(lef_dir / f"{name}.lef", out / "macros" / f"{name}.lef")
        shutil.copy(lib_dir / f"{name}.lib", out / "macros" / f"{name}.lib")

    (out / "macros.txt").write_text("".join(f"{name}\n" for name in macros))
    (out / "withdrawn.txt").write_text("".join(f"{name}\n" for name in WITHDRAWN))

    lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
    lefs += [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    lefs += [out / "macros" / f"{name}.lef" for name in macros]
    (out / "lef.list").write_text("".join(f"{path}\n" for path in lefs))

    # std cells first, since the first library read sets the time unit (ps), then the macros
    for corner in CORNERS:
        libs = []
        for vt in VTS:
            libs += stdcell_libs(lib_dir, vt, corner)
        libs += [out / "macros" / f"{name}.lib" for name in macros]
        (out / f"lib_{corner}.list").write_text("".join(f"{path}\n" for path in libs))

    gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in VTS]
    (out / "gds.list").write_text("".join(f"{path}\n" for path in gds))

    print(f"kit: {len(macros)} macros of {len(installed)} installed; withdrawn: {' '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
