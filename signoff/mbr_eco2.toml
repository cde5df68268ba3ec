# Functional ECO 2: release 1.5's routed layout with every port handshake qualified by its domain's
# open state (eco/mbr_eco2.patch), put in by the gates of flow/eco2_gates.tsv and judged against the
# start by the frozen check. The design, its testbench and the equivalence reference are the patched
# copy and its synthesis. Modes, macros and power sources are release 1.5's.
include = "signoff/mbr_eco2.limits.toml"
design = "designs/mbr_eco2.json"

# cfg_clk is clk divided by two at the chip, rising with every second clk edge, so the two keep a
# fixed phase and their paths are timed as single-cycle paths.
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/mbr_eco2/synth/mbr.v"
def = "build/mbr_eco2/final.def"
gds = "build/mbr_eco2/final.gds"

# The top level keeps release 1.5's outline, pins, scan description, placement and clock tree. The
# table's gates are added in free sites, and only the nets on their pins are routed again. Fillers are
# taken out and put back around them.
[frozen]
start = "build/mbr_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/mbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The macro clock check and the cache bank enable check bind into the SRAM models, and the gate pulse
# check into the units, which the main bench may not do, so they run as a second bench of the same
# top. It counts in the coverage and mutant runs. make check-macro-clocks, make check-bank-enables and
# make check-gate-pulses run each with every test of the main bench.
[[extra_bench]]
top = "mbr_tb"
files = ["build/mbr_eco2/src/tb/mbr_model_pkg.sv", "build/mbr_eco2/src/tb/mbr_bench_pkg.sv", "build/mbr_eco2/src/tb/mbr_axil_master.sv", "build/mbr_eco2/src/tb/mbr_fetch_slave.sv", "build/mbr_eco2/src/tb/mbr_pixel_sink.sv", "build/mbr_eco2/src/tb/mbr_stream_source.sv", "build/mbr_eco2/src/tb/mbr_macro_clock_check.sv", "build/mbr_eco2/src/tb/mbr_bank_enable_check.sv", "build/mbr_eco2/src/tb/mbr_gate_pulse_check.sv", "build/mbr_eco2/src/tb/mbr_tb.sv"]
plusargs = ["+test=workload", "+test=random +seed=1"]

# The register bench has a top of its own. It writes every control register with each byte strobe and reads
# every register back against a model of the map, and make check-registers runs it with the same seeds.
[[extra_bench]]
top = "mbr_register_tb"
files = ["build/mbr_eco2/src/tb/mbr_model_pkg.sv", "build/mbr_eco2/src/tb/mbr_bench_pkg.sv", "build/mbr_eco2/src/tb/mbr_axil_master.sv", "build/mbr_eco2/src/tb/mbr_register_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at any time and released through the two-flop synchronizers of mbr_reset_sync"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen"]
reason = "every fill is one burst of two beats, so ARLEN is always 1"

[power]
workload = "+test=workload"
sources.VDD = [["M9", 5.488, 25.080], ["M9", 5.488, 32.080], ["M9", 5.488, 39.080], ["M9", 12.016, 25.080], ["M9", 12.016, 32.080], ["M9", 12.016, 39.080], ["M9", 51.184, 25.080], ["M9", 51.184, 32.080], ["M9", 51.184, 39.080], ["M9", 57.712, 25.080], ["M9", 57.712, 32.080], ["M9", 57.712, 39.080], ["M9", 64.240, 25.080], ["M9", 64.240, 32.080], ["M9", 64.240, 39.080], ["M9", 103.408, 25.080], ["M9", 103.408, 32.080], ["M9", 103.408, 39.080], ["M9", 109.936, 25.080], ["M9", 109.936, 32.080], ["M9", 109.936, 39.080], ["M9", 149.104, 25.080], ["M9", 149.104, 32.080], ["M9", 149.104, 39.080], ["M9", 155.632, 25.080], ["M9", 155.632, 32.080], ["M9", 155.632, 39.080], ["M9", 162.160, 25.080], ["M9", 162.160, 32.080], ["M9", 162.160, 39.080], ["M9", 201.328, 25.080], ["M9", 201.328, 32.080], ["M9", 201.328, 39.080], ["M9", 207.856, 25.080], ["M9", 207.856, 32.080], ["M9", 207.856, 39.080], ["M9", 5.488, 75.080], ["M9", 5.488, 82.080], ["M9", 5.488, 89.080], ["M9", 12.016, 75.080], ["M9", 12.016, 82.080], ["M9", 12.016, 89.080], ["M9", 51.184, 75.080], ["M9", 51.184, 82.080], ["M9", 51.184, 89.080], ["M9", 57.712, 75.080], ["M9", 57.712, 82.080], ["M9", 57.712, 89.080], ["M9", 64.240, 75.080], ["M9", 64.240, 82.080], ["M9", 64.240, 89.080], ["M9", 103.408, 75.080], ["M9", 103.408, 82.080], ["M9", 103.408, 89.080], ["M9", 109.936, 75.080], ["M9", 109.936, 82.080], ["M9", 109.936, 89.080], ["M9", 149.104, 75.080], ["M9", 149.104, 82.080], ["M9", 149.104, 89.080], ["M9", 155.632, 75.080], ["M9", 155.632, 82.080], ["M9", 155.632, 89.080], ["M9", 162.160, 75.080], ["M9", 162.160, 82.080], ["M9", 162.160, 89.080], ["M9", 201.328, 75.080], ["M9", 201.328, 82.080], ["M9", 201.328, 89.080], ["M9", 207.856, 75.080], ["M9", 207.856, 82.080], ["M9", 207.856, 89.080], ["M9", 5.488, 125.080], ["M9", 5.488, 132.080], ["M9", 5.488, 139.080], ["M9", 12.016, 125.080], ["M9", 12.016, 132.080], ["M9", 12.016, 139.080], ["M9", 51.184, 125.080], ["M9", 51.184, 132.080], ["M9", 51.184, 139.080], ["M9", 57.712, 125.080], ["M9", 57.712, 132.080], ["M9", 57.712, 139.080], ["M9", 64.240, 125.080], ["M9", 64.240, 132.080], ["M9", 64.240, 139.080], ["M9", 103.408, 125.080], ["M9", 103.408, 132.080], ["M9", 103.408, 139.080], ["M9", 109.936, 125.080], ["M9", 109.936, 132.080], ["M9", 109.936, 139.080], ["M9", 149.104, 125.080], ["M9", 149.104, 132.080], ["M9", 149.104, 139.080], ["M9", 155.632, 125.080], ["M9", 155.632, 132.080], ["M9", 155.632, 139.080], ["M9", 162.160, 125.080], ["M9", 162.160, 132.080], ["M9", 162.160, 139.080], ["M9", 201.328, 125.080], ["M9", 201.328, 132.080], ["M9", 201.328, 139.080], ["M9", 207.856, 125.080], ["M9", 207.856, 132.080], ["M9", 207.856, 139.080]]
sources.VSS = [["M9", 28.336, 1.071], ["M9", 28.336, 7.080], ["M9", 28.336, 14.080], ["M9", 34.864, 1.071], ["M9", 34.864, 7.080], ["M9", 34.864, 14.080], ["M9", 74.032, 1.071], ["M9", 74.032, 7.080], ["M9", 74.032, 14.080], ["M9", 80.560, 1.071], ["M9", 80.560, 7.080], ["M9", 80.560, 14.080], ["M9", 87.088, 1.071], ["M9", 87.088, 7.080], ["M9", 87.088, 14.080], ["M9", 126.256, 1.071], ["M9", 126.256, 7.080], ["M9", 126.256, 14.080], ["M9", 132.784, 1.071], ["M9", 132.784, 7.080], ["M9", 132.784, 14.080], ["M9", 139.312, 1.071], ["M9", 139.312, 7.080], ["M9", 139.312, 14.080], ["M9", 178.480, 1.071], ["M9", 178.480, 7.080], ["M9", 178.480, 14.080], ["M9", 185.008, 1.071], ["M9", 185.008, 7.080], ["M9", 185.008, 14.080], ["M9", 28.336, 50.080], ["M9", 28.336, 57.080], ["M9", 28.336, 64.080], ["M9", 34.864, 50.080], ["M9", 34.864, 57.080], ["M9", 34.864, 64.080], ["M9", 74.032, 50.080], ["M9", 74.032, 57.080], ["M9", 74.032, 64.080], ["M9", 80.560, 50.080], ["M9", 80.560, 57.080], ["M9", 80.560, 64.080], ["M9", 87.088, 50.080], ["M9", 87.088, 57.080], ["M9", 87.088, 64.080], ["M9", 126.256, 50.080], ["M9", 126.256, 57.080], ["M9", 126.256, 64.080], ["M9", 132.784, 50.080], ["M9", 132.784, 57.080], ["M9", 132.784, 64.080], ["M9", 139.312, 50.080], ["M9", 139.312, 57.080], ["M9", 139.312, 64.080], ["M9", 178.480, 50.080], ["M9", 178.480, 57.080], ["M9", 178.480, 64.080], ["M9", 185.008, 50.080], ["M9", 185.008, 57.080], ["M9", 185.008, 64.080], ["M9", 28.336, 100.080], ["M9", 28.336, 107.080], ["M9", 28.336, 114.080], ["M9", 34.864, 100.080], ["M9", 34.864, 107.080], ["M9", 34.864, 114.080], ["M9", 74.032, 100.080], ["M9", 74.032, 107.080], ["M9", 74.032, 114.080], ["M9", 80.560, 100.080], ["M9", 80.560, 107.080], ["M9", 80.560, 114.080], ["M9", 87.088, 100.080], ["M9", 87.088, 107.080], ["M9", 87.088, 114.080], ["M9", 126.256, 100.080], ["M9", 126.256, 107.080], ["M9", 126.256, 114.080], ["M9", 132.784, 100.080], ["M9", 132.784, 107.080], ["M9", 132.784, 114.080], ["M9", 139.312, 100.080], ["M9", 139.312, 107.080], ["M9", 139.312, 114.080], ["M9", 178.480, 100.080], ["M9", 178.480, 107.080], ["M9", 178.480, 114.080], ["M9", 185.008, 100.080], ["M9", 185.008, 107.080], ["M9", 185.008, 114.080], ["M9", 28.336, 150.080], ["M9", 28.336, 157.080], ["M9", 28.336, 163.089], ["M9", 34.864, 150.080], ["M9", 34.864, 157.080], ["M9", 34.864, 163.089], ["M9", 74.032, 150.080], ["M9", 74.032, 157.080], ["M9", 74.032, 163.089], ["M9", 80.560, 150.080], ["M9", 80.560, 157.080], ["M9", 80.560, 163.089], ["M9", 87.088, 150.080], ["M9", 87.088, 157.080], ["M9", 87.088, 163.089], ["M9", 126.256, 150.080], ["M9", 126.256, 157.080], ["M9", 126.256, 163.089], ["M9", 132.784, 150.080], ["M9", 132.784, 157.080], ["M9", 132.784, 163.089], ["M9", 139.312, 150.080], ["M9", 139.312, 157.080], ["M9", 139.312, 163.089], ["M9", 178.480, 150.080], ["M9", 178.480, 157.080], ["M9", 178.480, 163.089], ["M9", 185.008, 150.080], ["M9", 185.008, 157.080], ["M9", 185.008, 163.089]]

[[rebuilt]]
committed = "views/*.lef"
built = "build/mbr_eco2/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/mbr_eco2/handoff/*.lib"

# The ECO's own bounds: the frozen check's counts against the table, and release 1.5's clock figures.
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[goal]]
figure = "port_skew_ns"
max = 0.020

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Faults planted in a copy of the project, each of which the named run must catch. The write data
# holding flag of the control registers left out of the reset keeps a data beat taken with no address
# through a control reset, so a write offered in the first cycle after it is taken two cycles late.
[[fault]]
name = "csr_w_full_reset"
patch = "tb/faults/csr_w_full_reset.patch"
build = "make --no-print-directory eco2-source"
fails = "bench:run/test=cfg_reset"
