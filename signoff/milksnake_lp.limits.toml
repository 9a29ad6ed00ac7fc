# milksnake, low-power derivative: tone reproduction engine, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks: core 118 MHz, AXI4-Lite at half rate, synchronous
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.25]

# scan shift: 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel stream, both directions against core_clk
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

# pulse codes to the imaging head
[[timing.port]]
name = ["pulse_*"]
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20.0

# AXI4-Lite, both directions against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# a line of 4,096 pixels in 2,048 cycles plus under 32
[[goal]]
figure = "bench_line_cycles"
max = 2079

# last input pixel of a window to its pulse code
[[goal]]
figure = "bench_latency_cycles"
max = 18

# compact outline: 20% less die than revision A's 3,003,028 um2, near 1.6:1
# (about 1,959 x 1,225 um)
[[goal]]
figure = "die_area_um2"
max = 2400000

# workload power, whole run: 25% under the compact derivative's 24.37 mW
[[goal]]
figure = "power_mw"
max = 18.3
