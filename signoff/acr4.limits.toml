# gmunden-acr four-lane derivative sign-off limits, from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Planned size of four lanes: the three-lane plan of 62,000 cells scaled by four thirds, since each lane
# adds the same logic (first synthesis: 71,277 logic cells at three lanes, 94,646 at four)
cells = 83000

[limits]
# 2% static drop at 1.25 times the higher of full-load traffic and all-macro BIST.
# Static drop is linear in current, so the limit at the measured power is 2% / 1.25.
ir_drop_pct = 1.6

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.4796

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["clk", "pclk", "tck"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name = ["fe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# trst_n is listed so that it can be timed as a reset synchronous to the host's TCK
[[timing.port]]
name = ["tap_*", "trst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift from the tester at 25 MHz, half the period in and out
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Metal1 to Metal5 for signals, TopMetal1 the highest supply layer; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The final GDS is filled
[decks]
density = true

# One sample per lane every 11 cycles, sustained
[[goal]]
figure = "bench_cycles_per_sample"
max = 11.0

# At most 12 cycles from port register to port register, the same on every lane and setting
[[goal]]
figure = "bench_max_latency_cycles"
max = 12.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# Four lanes of four 512x32 macros (79,719.9 um2 each)
[[goal]]
figure = "macro_area_um2"
min = 1275000.0
