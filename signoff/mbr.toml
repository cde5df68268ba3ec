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
sources.VDD = [["M9", 5.488, 33.160], ["M9", 57.712, 33.160], ["M9", 109.936, 33.160], ["M9", 155.632, 33.160], ["M9", 207.856, 33.160], ["M9", 5.488, 83.160], ["M9", 57.712, 83.160], ["M9", 109.936, 83.160], ["M9", 155.632, 83.160], ["M9", 207.856, 83.160], ["M9", 5.488, 133.160], ["M9", 57.712, 133.160], ["M9", 109.936, 133.160], ["M9", 155.632, 133.160], ["M9", 207.856, 133.160]]
sources.VSS = [["M9", 34.864, 8.160], ["M9", 80.560, 8.160], ["M9", 132.784, 8.160], ["M9", 185.008, 8.160], ["M9", 34.864, 58.160], ["M9", 80.560, 58.160], ["M9", 132.784, 58.160], ["M9", 185.008, 58.160], ["M9", 34.864, 108.160], ["M9", 80.560, 108.160], ["M9", 132.784, 108.160], ["M9", 185.008, 108.160], ["M9", 34.864, 158.160], ["M9", 80.560, 158.160], ["M9", 132.784, 158.160], ["M9", 185.008, 158.160]]
