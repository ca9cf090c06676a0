# bse_lane: one lane partition, hardened and placed four times by bse_top
kind = "block"
kit = "ihp-sg13g2"

# planned 15,000 cells; the bar is twice that, as synthesis settings move the count by half
cells = 30000

[limits]
# 3% static drop per rail, shared between the lane (1.5%) and the top (1.5%)
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

# outline frozen with the RTL: 1240.00 x 1488.00 um, aspect 1.2 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1845000
max = 1845200
