# Photometric-stereo surface imager: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is a ceiling of twice that
cells = 64000

# The block's share of the 3% per rail; the chip top's grid keeps 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Pixel input, west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]

# Result stream, east edge
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 5.65]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 5.65]

# Register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports keep 40% of the cycle outside in either mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: cycles from the first pixel of line k in to the last pixel of row k-2 out,
# 2,048-pixel lines back to back, from the workload run's FIGURE line_cycles
[[goal]]
figure = "bench_line_cycles"
max = 2100

# Outline fixed at RTL freeze: a die twice as wide as high at 53% utilization,
# 2,509.92 x 1,254.96 um
[[goal]]
figure = "die_area_um2"
max = 3149850
