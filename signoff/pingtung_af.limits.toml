kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; the bar is twice that
cells = 64000

# 2% per rail at 1.25 times the peak-loop power, judged at the workload's own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

# core clock, 115 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# register port, 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# west edge, spectrum input from the adjacent FFT
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# east edge, result to the azimuth compressor across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# north edge, register port and test pins on the 40 ns clock
[[timing.port]]
name = ["reg_*", "scan_*", "test_mode"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# search turnaround, last butterfly out to the next first spectrum read
[[goal]]
figure = "bench_turnaround_cycles"
max = 12

# candidate period at two lanes, the lane count set from the trial synthesis:
# 4,096 butterfly cycles, at most 20 cycles of pipeline, 12 of turnaround
[[goal]]
figure = "bench_candidate_cycles"
max = 4128

# outline derived at RTL freeze: 56% standard-cell utilization of the core less the
# macros, near 1.5:1 (die 1,756.80 x 1,179.36 um)
[[goal]]
figure = "die_area_um2"
max = 2072000
