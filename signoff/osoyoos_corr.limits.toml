# osoyoos_corr: the chip, with pad ring, top logic, three SRAMs and four lanes
kind = "block"
kit = "ihp-sg13g2"

# twice the top level's own planned 8,500 cells; the lanes are hardened
cells = 17000

[limits]
# the chip's share of the 3% static drop; each lane keeps 1%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks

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

[[timing.clock]]
name = ["sample_clk"]
modes = ["func", "bist"]
period_ns = 61.095
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# sample interface, source-synchronous to SAMPLE_CLK

[[timing.port]]
name = ["I", "Q"]
modes = ["func", "bist"]
input_ns = [3.0, 27.0]

# SPI, mode 0 on SCLK; no minimum input delay is given, so hold is checked from 0 ns

[[timing.port]]
name = ["MOSI", "CS_N"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["MISO"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

# at most 12 ns from the CORE_CLK pad to the output pad: 7.518 - 12.0 = -4.482 ns of output delay

[[timing.port]]
name = ["EPOCH", "IRQ"]
modes = ["func", "bist"]
output_ns = [0.0, -4.482]
against = "pin"
load_ff = 10000.0

# throughput: every lane finishes a block in at most 120 core cycles

[[goal]]
figure = "bench_lane_block_cycles"
max = 120

# March C- over all 11 macros within 20,000 cycles

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline at RTL freeze: a square core of 1,666.98 um at 53% starting
# utilization inside the pad ring, a die of 2,392.74 um square

[[goal]]
figure = "die_area_um2"
max = 5726000
