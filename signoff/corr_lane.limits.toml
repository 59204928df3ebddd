# corr_lane: the correlator lane, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# twice the lane's planned 5,500 cells
cells = 11000

[limits]
# the lane's share of the 3% static drop; the chip keeps 2%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# outline at RTL freeze: 1,404.96 x 245.70 um, placed four times in the
# chip's square core at 53% starting utilization

[[goal]]
figure = "die_area_um2"
max = 345300
