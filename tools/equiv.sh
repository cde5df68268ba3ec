#!/bin/bash
set -euo pipefail

netlist=$1
stages=$2
out=$3
top=${TOP:-mbr}
kit=${KIT_DIR:-build/kit}
rtl_list=${RTL_LIST:-rtl/files.f}

# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
while read -r lib; do
    [ -n "$lib" ] && libs+=("$(realpath "$lib")")
done < "$kit/lib_SS.list"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

mapfile -t sources < <(sed -e 's#//.*##' -e 's/#.*//' -e '/^\s*$/d' "$rtl_list")

# reference from the RTL, without the scan outputs
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist with scan_out as an inner wire and without the tap cells
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
rest = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\([^;]*\);\s*$", "", rest, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF

cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (x, undriven, full_case), the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $out/run.log"
    exit 1
fi
echo "equiv: PASS"
