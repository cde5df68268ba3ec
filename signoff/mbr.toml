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
sources.VDD = [["M9", 5.488, 26.160], ["M9", 5.488, 33.160], ["M9", 5.488, 40.160], ["M9", 12.016, 26.160], ["M9", 12.016, 33.160], ["M9", 12.016, 40.160], ["M9", 51.184, 26.160], ["M9", 51.184, 33.160], ["M9", 51.184, 40.160], ["M9", 57.712, 26.160], ["M9", 57.712, 33.160], ["M9", 57.712, 40.160], ["M9", 64.240, 26.160], ["M9", 64.240, 33.160], ["M9", 64.240, 40.160], ["M9", 103.408, 26.160], ["M9", 103.408, 33.160], ["M9", 103.408, 40.160], ["M9", 109.936, 26.160], ["M9", 109.936, 33.160], ["M9", 109.936, 40.160], ["M9", 116.464, 26.160], ["M9", 116.464, 33.160], ["M9", 116.464, 40.160], ["M9", 149.104, 26.160], ["M9", 149.104, 33.160], ["M9", 149.104, 40.160], ["M9", 155.632, 26.160], ["M9", 155.632, 33.160], ["M9", 155.632, 40.160], ["M9", 162.160, 26.160], ["M9", 162.160, 33.160], ["M9", 162.160, 40.160], ["M9", 201.328, 26.160], ["M9", 201.328, 33.160], ["M9", 201.328, 40.160], ["M9", 207.856, 26.160], ["M9", 207.856, 33.160], ["M9", 207.856, 40.160], ["M9", 214.384, 26.160], ["M9", 214.384, 33.160], ["M9", 214.384, 40.160], ["M9", 5.488, 76.160], ["M9", 5.488, 83.160], ["M9", 5.488, 90.160], ["M9", 12.016, 76.160], ["M9", 12.016, 83.160], ["M9", 12.016, 90.160], ["M9", 51.184, 76.160], ["M9", 51.184, 83.160], ["M9", 51.184, 90.160], ["M9", 57.712, 76.160], ["M9", 57.712, 83.160], ["M9", 57.712, 90.160], ["M9", 64.240, 76.160], ["M9", 64.240, 83.160], ["M9", 64.240, 90.160], ["M9", 103.408, 76.160], ["M9", 103.408, 83.160], ["M9", 103.408, 90.160], ["M9", 109.936, 76.160], ["M9", 109.936, 83.160], ["M9", 109.936, 90.160], ["M9", 116.464, 76.160], ["M9", 116.464, 83.160], ["M9", 116.464, 90.160], ["M9", 149.104, 76.160], ["M9", 149.104, 83.160], ["M9", 149.104, 90.160], ["M9", 155.632, 76.160], ["M9", 155.632, 83.160], ["M9", 155.632, 90.160], ["M9", 162.160, 76.160], ["M9", 162.160, 83.160], ["M9", 162.160, 90.160], ["M9", 201.328, 76.160], ["M9", 201.328, 83.160], ["M9", 201.328, 90.160], ["M9", 207.856, 76.160], ["M9", 207.856, 83.160], ["M9", 207.856, 90.160], ["M9", 214.384, 76.160], ["M9", 214.384, 83.160], ["M9", 214.384, 90.160], ["M9", 5.488, 126.160], ["M9", 5.488, 133.160], ["M9", 5.488, 140.160], ["M9", 12.016, 126.160], ["M9", 12.016, 133.160], ["M9", 12.016, 140.160], ["M9", 51.184, 126.160], ["M9", 51.184, 133.160], ["M9", 51.184, 140.160], ["M9", 57.712, 126.160], ["M9", 57.712, 133.160], ["M9", 57.712, 140.160], ["M9", 64.240, 126.160], ["M9", 64.240, 133.160], ["M9", 64.240, 140.160], ["M9", 103.408, 126.160], ["M9", 103.408, 133.160], ["M9", 103.408, 140.160], ["M9", 109.936, 126.160], ["M9", 109.936, 133.160], ["M9", 109.936, 140.160], ["M9", 116.464, 126.160], ["M9", 116.464, 133.160], ["M9", 116.464, 140.160], ["M9", 149.104, 126.160], ["M9", 149.104, 133.160], ["M9", 149.104, 140.160], ["M9", 155.632, 126.160], ["M9", 155.632, 133.160], ["M9", 155.632, 140.160], ["M9", 162.160, 126.160], ["M9", 162.160, 133.160], ["M9", 162.160, 140.160], ["M9", 201.328, 126.160], ["M9", 201.328, 133.160], ["M9", 201.328, 140.160], ["M9", 207.856, 126.160], ["M9", 207.856, 133.160], ["M9", 207.856, 140.160], ["M9", 214.384, 126.160], ["M9", 214.384, 133.160], ["M9", 214.384, 140.160]]
sources.VSS = [["M9", 28.336, 1.160], ["M9", 28.336, 8.160], ["M9", 28.336, 15.160], ["M9", 34.864, 1.160], ["M9", 34.864, 8.160], ["M9", 34.864, 15.160], ["M9", 41.392, 1.160], ["M9", 41.392, 8.160], ["M9", 41.392, 15.160], ["M9", 74.032, 1.160], ["M9", 74.032, 8.160], ["M9", 74.032, 15.160], ["M9", 80.560, 1.160], ["M9", 80.560, 8.160], ["M9", 80.560, 15.160], ["M9", 87.088, 1.160], ["M9", 87.088, 8.160], ["M9", 87.088, 15.160], ["M9", 126.256, 1.160], ["M9", 126.256, 8.160], ["M9", 126.256, 15.160], ["M9", 132.784, 1.160], ["M9", 132.784, 8.160], ["M9", 132.784, 15.160], ["M9", 139.312, 1.160], ["M9", 139.312, 8.160], ["M9", 139.312, 15.160], ["M9", 178.480, 1.160], ["M9", 178.480, 8.160], ["M9", 178.480, 15.160], ["M9", 185.008, 1.160], ["M9", 185.008, 8.160], ["M9", 185.008, 15.160], ["M9", 191.536, 1.160], ["M9", 191.536, 8.160], ["M9", 191.536, 15.160], ["M9", 28.336, 51.160], ["M9", 28.336, 58.160], ["M9", 28.336, 65.160], ["M9", 34.864, 51.160], ["M9", 34.864, 58.160], ["M9", 34.864, 65.160], ["M9", 41.392, 51.160], ["M9", 41.392, 58.160], ["M9", 41.392, 65.160], ["M9", 74.032, 51.160], ["M9", 74.032, 58.160], ["M9", 74.032, 65.160], ["M9", 80.560, 51.160], ["M9", 80.560, 58.160], ["M9", 80.560, 65.160], ["M9", 87.088, 51.160], ["M9", 87.088, 58.160], ["M9", 87.088, 65.160], ["M9", 126.256, 51.160], ["M9", 126.256, 58.160], ["M9", 126.256, 65.160], ["M9", 132.784, 51.160], ["M9", 132.784, 58.160], ["M9", 132.784, 65.160], ["M9", 139.312, 51.160], ["M9", 139.312, 58.160], ["M9", 139.312, 65.160], ["M9", 178.480, 51.160], ["M9", 178.480, 58.160], ["M9", 178.480, 65.160], ["M9", 185.008, 51.160], ["M9", 185.008, 58.160], ["M9", 185.008, 65.160], ["M9", 191.536, 51.160], ["M9", 191.536, 58.160], ["M9", 191.536, 65.160], ["M9", 28.336, 101.160], ["M9", 28.336, 108.160], ["M9", 28.336, 115.160], ["M9", 34.864, 101.160], ["M9", 34.864, 108.160], ["M9", 34.864, 115.160], ["M9", 41.392, 101.160], ["M9", 41.392, 108.160], ["M9", 41.392, 115.160], ["M9", 74.032, 101.160], ["M9", 74.032, 108.160], ["M9", 74.032, 115.160], ["M9", 80.560, 101.160], ["M9", 80.560, 108.160], ["M9", 80.560, 115.160], ["M9", 87.088, 101.160], ["M9", 87.088, 108.160], ["M9", 87.088, 115.160], ["M9", 126.256, 101.160], ["M9", 126.256, 108.160], ["M9", 126.256, 115.160], ["M9", 132.784, 101.160], ["M9", 132.784, 108.160], ["M9", 132.784, 115.160], ["M9", 139.312, 101.160], ["M9", 139.312, 108.160], ["M9", 139.312, 115.160], ["M9", 178.480, 101.160], ["M9", 178.480, 108.160], ["M9", 178.480, 115.160], ["M9", 185.008, 101.160], ["M9", 185.008, 108.160], ["M9", 185.008, 115.160], ["M9", 191.536, 101.160], ["M9", 191.536, 108.160], ["M9", 191.536, 115.160], ["M9", 28.336, 151.160], ["M9", 28.336, 158.160], ["M9", 28.336, 165.160], ["M9", 34.864, 151.160], ["M9", 34.864, 158.160], ["M9", 34.864, 165.160], ["M9", 41.392, 151.160], ["M9", 41.392, 158.160], ["M9", 41.392, 165.160], ["M9", 74.032, 151.160], ["M9", 74.032, 158.160], ["M9", 74.032, 165.160], ["M9", 80.560, 151.160], ["M9", 80.560, 158.160], ["M9", 80.560, 165.160], ["M9", 87.088, 151.160], ["M9", 87.088, 158.160], ["M9", 87.088, 165.160], ["M9", 126.256, 151.160], ["M9", 126.256, 158.160], ["M9", 126.256, 165.160], ["M9", 132.784, 151.160], ["M9", 132.784, 158.160], ["M9", 132.784, 165.160], ["M9", 139.312, 151.160], ["M9", 139.312, 158.160], ["M9", 139.312, 165.160], ["M9", 178.480, 151.160], ["M9", 178.480, 158.160], ["M9", 178.480, 165.160], ["M9", 185.008, 151.160], ["M9", 185.008, 158.160], ["M9", 185.008, 165.160], ["M9", 191.536, 151.160], ["M9", 191.536, 158.160], ["M9", 191.536, 165.160]]
