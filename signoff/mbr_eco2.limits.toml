# Chilcotin-MBR, ECO 2 on the routed layout of release 1.5: the specification's limits for mbr, unchanged.
kind = "block"
kit = "asap7"

# Planned placed size is about 50,000 cells; this is a ceiling of twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis. The check adds these figures to each macro view's own power at the
# workload, to bring each macro to about the specification's 4 mW per 256x64 and 3 mW per 1R1W.
# With every SRAM clock pin gated by its enable, a 256x64 bank draws about 1.2 mW of its own and a
# 1R1W macro about 1.9 mW at the workload. Without the gates every macro stays above the figure.
# The power figure of a run holds these 20.0 mW (4 x 2.9 + 7 x 1.2), which no workload draws.
[power]
macro_mw = { fakeram_256x64 = 2.9, fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.2 }

# Clocks. cfg_clk is the core clock divided by two at the chip, edge-aligned.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode.
[[timing.port]]
name = ["cmd_*", "coef_*", "pix_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets, scan shift at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port: clocks, resets and test controls.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: cycles per macroblock times interpolation lanes.
[[goal]]
figure = "mb_cycles_times_lanes"
value = "bench_cycles_per_mb * bench_lanes"
max = 768

# Outline of release 1.4: 54% utilization at the floorplan with the cells of release 1.3 after scan
# (13,783.4 um2) and the macros (4,588.0 um2) gives a core of 34,021 um2 and a die of about
# 212.5 x 163.9 um (34,830 um2); the ceiling leaves room for the site and row grid.
# The outline fixed at RTL freeze was 219.672 x 169.560 um (37,248 um2).
[[goal]]
figure = "die_area_um2"
max = 34950
