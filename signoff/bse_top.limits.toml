# bse_top: the top level, with four bse_lane partitions
kind = "block"
kit = "ihp-sg13g2"

# planned 12,000 cells of the top's own; the bar is twice that
cells = 24000

[limits]
# 3% static drop per rail, shared between the top (1.5%) and the lane (1.5%)
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# correlator sums on the west edge
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

# result stream on the east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 4.9]

# AHB-Lite slave on the north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# survivors due 2 ms after a window's last millisecond: 190 x 1024 cell-bins leaves 10,040 of 204,600 cycles
[[goal]]
figure = "bench_cycles_per_cell_bin"
max = 190

# outline frozen with the RTL: 5223.36 x 1727.46 um, the lane row with its channels, the
# west and east columns and the north band
[[goal]]
figure = "die_area_um2"
min = 9023000
max = 9023300
