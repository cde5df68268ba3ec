include = "signoff/mbr.limits.toml"
design = "design.json"

# cfg_clk is clk divided by two at the chip, rising with every second clk edge, so the two keep a
# fixed phase and their paths are timed as single-cycle paths.
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/mbr/synth/mbr.v"
def = "build/mbr/final.def"
gds = "build/mbr/final.gds"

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
files = ["tb/mbr_model_pkg.sv", "tb/mbr_bench_pkg.sv", "tb/mbr_axil_master.sv", "tb/mbr_fetch_slave.sv", "tb/mbr_pixel_sink.sv", "tb/mbr_stream_source.sv", "tb/mbr_macro_clock_check.sv", "tb/mbr_bank_enable_check.sv", "tb/mbr_gate_pulse_check.sv", "tb/mbr_tb.sv"]
plusargs = ["+test=workload", "+test=random +seed=1"]

# The register bench has a top of its own. It writes every control register with each byte strobe and reads
# every register back against a model of the map, and make check-registers runs it with the same seeds.
[[extra_bench]]
top = "mbr_register_tb"
files = ["tb/mbr_model_pkg.sv", "tb/mbr_bench_pkg.sv", "tb/mbr_axil_master.sv", "tb/mbr_register_tb.sv"]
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
sources.VDD = [["M9", 5.488, 27.780], ["M9", 5.488, 34.780], ["M9", 5.488, 41.780], ["M9", 12.016, 27.780], ["M9", 12.016, 34.780], ["M9", 12.016, 41.780], ["M9", 18.544, 27.780], ["M9", 18.544, 34.780], ["M9", 18.544, 41.780], ["M9", 51.184, 27.780], ["M9", 51.184, 34.780], ["M9", 51.184, 41.780], ["M9", 57.712, 27.780], ["M9", 57.712, 34.780], ["M9", 57.712, 41.780], ["M9", 64.240, 27.780], ["M9", 64.240, 34.780], ["M9", 64.240, 41.780], ["M9", 103.408, 27.780], ["M9", 103.408, 34.780], ["M9", 103.408, 41.780], ["M9", 109.936, 27.780], ["M9", 109.936, 34.780], ["M9", 109.936, 41.780], ["M9", 116.464, 27.780], ["M9", 116.464, 34.780], ["M9", 116.464, 41.780], ["M9", 155.632, 27.780], ["M9", 155.632, 34.780], ["M9", 155.632, 41.780], ["M9", 162.160, 27.780], ["M9", 162.160, 34.780], ["M9", 162.160, 41.780], ["M9", 168.688, 27.780], ["M9", 168.688, 34.780], ["M9", 168.688, 41.780], ["M9", 201.328, 27.780], ["M9", 201.328, 34.780], ["M9", 201.328, 41.780], ["M9", 207.856, 27.780], ["M9", 207.856, 34.780], ["M9", 207.856, 41.780], ["M9", 214.384, 27.780], ["M9", 214.384, 34.780], ["M9", 214.384, 41.780], ["M9", 5.488, 77.780], ["M9", 5.488, 84.780], ["M9", 5.488, 91.780], ["M9", 12.016, 77.780], ["M9", 12.016, 84.780], ["M9", 12.016, 91.780], ["M9", 18.544, 77.780], ["M9", 18.544, 84.780], ["M9", 18.544, 91.780], ["M9", 51.184, 77.780], ["M9", 51.184, 84.780], ["M9", 51.184, 91.780], ["M9", 57.712, 77.780], ["M9", 57.712, 84.780], ["M9", 57.712, 91.780], ["M9", 64.240, 77.780], ["M9", 64.240, 84.780], ["M9", 64.240, 91.780], ["M9", 103.408, 77.780], ["M9", 103.408, 84.780], ["M9", 103.408, 91.780], ["M9", 109.936, 77.780], ["M9", 109.936, 84.780], ["M9", 109.936, 91.780], ["M9", 116.464, 77.780], ["M9", 116.464, 84.780], ["M9", 116.464, 91.780], ["M9", 155.632, 77.780], ["M9", 155.632, 84.780], ["M9", 155.632, 91.780], ["M9", 162.160, 77.780], ["M9", 162.160, 84.780], ["M9", 162.160, 91.780], ["M9", 168.688, 77.780], ["M9", 168.688, 84.780], ["M9", 168.688, 91.780], ["M9", 201.328, 77.780], ["M9", 201.328, 84.780], ["M9", 201.328, 91.780], ["M9", 207.856, 77.780], ["M9", 207.856, 84.780], ["M9", 207.856, 91.780], ["M9", 214.384, 77.780], ["M9", 214.384, 84.780], ["M9", 214.384, 91.780], ["M9", 5.488, 127.780], ["M9", 5.488, 134.780], ["M9", 5.488, 141.780], ["M9", 12.016, 127.780], ["M9", 12.016, 134.780], ["M9", 12.016, 141.780], ["M9", 18.544, 127.780], ["M9", 18.544, 134.780], ["M9", 18.544, 141.780], ["M9", 51.184, 127.780], ["M9", 51.184, 134.780], ["M9", 51.184, 141.780], ["M9", 57.712, 127.780], ["M9", 57.712, 134.780], ["M9", 57.712, 141.780], ["M9", 64.240, 127.780], ["M9", 64.240, 134.780], ["M9", 64.240, 141.780], ["M9", 103.408, 127.780], ["M9", 103.408, 134.780], ["M9", 103.408, 141.780], ["M9", 109.936, 127.780], ["M9", 109.936, 134.780], ["M9", 109.936, 141.780], ["M9", 116.464, 127.780], ["M9", 116.464, 134.780], ["M9", 116.464, 141.780], ["M9", 155.632, 127.780], ["M9", 155.632, 134.780], ["M9", 155.632, 141.780], ["M9", 162.160, 127.780], ["M9", 162.160, 134.780], ["M9", 162.160, 141.780], ["M9", 168.688, 127.780], ["M9", 168.688, 134.780], ["M9", 168.688, 141.780], ["M9", 201.328, 127.780], ["M9", 201.328, 134.780], ["M9", 201.328, 141.780], ["M9", 207.856, 127.780], ["M9", 207.856, 134.780], ["M9", 207.856, 141.780], ["M9", 214.384, 127.780], ["M9", 214.384, 134.780], ["M9", 214.384, 141.780]]
sources.VSS = [["M9", 28.336, 2.780], ["M9", 28.336, 9.780], ["M9", 28.336, 16.780], ["M9", 34.864, 2.780], ["M9", 34.864, 9.780], ["M9", 34.864, 16.780], ["M9", 41.392, 2.780], ["M9", 41.392, 9.780], ["M9", 41.392, 16.780], ["M9", 80.560, 2.780], ["M9", 80.560, 9.780], ["M9", 80.560, 16.780], ["M9", 87.088, 2.780], ["M9", 87.088, 9.780], ["M9", 87.088, 16.780], ["M9", 93.616, 2.780], ["M9", 93.616, 9.780], ["M9", 93.616, 16.780], ["M9", 126.256, 2.780], ["M9", 126.256, 9.780], ["M9", 126.256, 16.780], ["M9", 132.784, 2.780], ["M9", 132.784, 9.780], ["M9", 132.784, 16.780], ["M9", 139.312, 2.780], ["M9", 139.312, 9.780], ["M9", 139.312, 16.780], ["M9", 178.480, 2.780], ["M9", 178.480, 9.780], ["M9", 178.480, 16.780], ["M9", 185.008, 2.780], ["M9", 185.008, 9.780], ["M9", 185.008, 16.780], ["M9", 191.536, 2.780], ["M9", 191.536, 9.780], ["M9", 191.536, 16.780], ["M9", 28.336, 52.780], ["M9", 28.336, 59.780], ["M9", 28.336, 66.780], ["M9", 34.864, 52.780], ["M9", 34.864, 59.780], ["M9", 34.864, 66.780], ["M9", 41.392, 52.780], ["M9", 41.392, 59.780], ["M9", 41.392, 66.780], ["M9", 80.560, 52.780], ["M9", 80.560, 59.780], ["M9", 80.560, 66.780], ["M9", 87.088, 52.780], ["M9", 87.088, 59.780], ["M9", 87.088, 66.780], ["M9", 93.616, 52.780], ["M9", 93.616, 59.780], ["M9", 93.616, 66.780], ["M9", 126.256, 52.780], ["M9", 126.256, 59.780], ["M9", 126.256, 66.780], ["M9", 132.784, 52.780], ["M9", 132.784, 59.780], ["M9", 132.784, 66.780], ["M9", 139.312, 52.780], ["M9", 139.312, 59.780], ["M9", 139.312, 66.780], ["M9", 178.480, 52.780], ["M9", 178.480, 59.780], ["M9", 178.480, 66.780], ["M9", 185.008, 52.780], ["M9", 185.008, 59.780], ["M9", 185.008, 66.780], ["M9", 191.536, 52.780], ["M9", 191.536, 59.780], ["M9", 191.536, 66.780], ["M9", 28.336, 102.780], ["M9", 28.336, 109.780], ["M9", 28.336, 116.780], ["M9", 34.864, 102.780], ["M9", 34.864, 109.780], ["M9", 34.864, 116.780], ["M9", 41.392, 102.780], ["M9", 41.392, 109.780], ["M9", 41.392, 116.780], ["M9", 80.560, 102.780], ["M9", 80.560, 109.780], ["M9", 80.560, 116.780], ["M9", 87.088, 102.780], ["M9", 87.088, 109.780], ["M9", 87.088, 116.780], ["M9", 93.616, 102.780], ["M9", 93.616, 109.780], ["M9", 93.616, 116.780], ["M9", 126.256, 102.780], ["M9", 126.256, 109.780], ["M9", 126.256, 116.780], ["M9", 132.784, 102.780], ["M9", 132.784, 109.780], ["M9", 132.784, 116.780], ["M9", 139.312, 102.780], ["M9", 139.312, 109.780], ["M9", 139.312, 116.780], ["M9", 178.480, 102.780], ["M9", 178.480, 109.780], ["M9", 178.480, 116.780], ["M9", 185.008, 102.780], ["M9", 185.008, 109.780], ["M9", 185.008, 116.780], ["M9", 191.536, 102.780], ["M9", 191.536, 109.780], ["M9", 191.536, 116.780], ["M9", 28.336, 152.780], ["M9", 28.336, 159.780], ["M9", 28.336, 166.780], ["M9", 34.864, 152.780], ["M9", 34.864, 159.780], ["M9", 34.864, 166.780], ["M9", 41.392, 152.780], ["M9", 41.392, 159.780], ["M9", 41.392, 166.780], ["M9", 80.560, 152.780], ["M9", 80.560, 159.780], ["M9", 80.560, 166.780], ["M9", 87.088, 152.780], ["M9", 87.088, 159.780], ["M9", 87.088, 166.780], ["M9", 93.616, 152.780], ["M9", 93.616, 159.780], ["M9", 93.616, 166.780], ["M9", 126.256, 152.780], ["M9", 126.256, 159.780], ["M9", 126.256, 166.780], ["M9", 132.784, 152.780], ["M9", 132.784, 159.780], ["M9", 132.784, 166.780], ["M9", 139.312, 152.780], ["M9", 139.312, 159.780], ["M9", 139.312, 166.780], ["M9", 178.480, 152.780], ["M9", 178.480, 159.780], ["M9", 178.480, 166.780], ["M9", 185.008, 152.780], ["M9", 185.008, 159.780], ["M9", 185.008, 166.780], ["M9", 191.536, 152.780], ["M9", 191.536, 159.780], ["M9", 191.536, 166.780]]

[[rebuilt]]
committed = "views/*.lef"
built = "build/mbr/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/mbr/handoff/*.lib"
