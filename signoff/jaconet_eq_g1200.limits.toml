# Jaconet-EQ sign-off limits, 1,200 MHz speed grade: the block's requirements
# with the record-memory fabric clocked for LPDDR5X-9600 (1,200 MHz, 833 ps)
# on the same outline

kind = "block"
kit = "asap7"

# planned-size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power at full rate, 1,200 MHz: the 1,067 MHz figures (3 mW a 1R1W
# macro, 1.5 mW a single-port macro) scaled by 1,200/1,067 and rounded up
[power]
macro_mw = { fakeregfile_128x64 = 3.4, fakeregfile_64x64 = 3.4, fakeregfile_32x46 = 3.4, fakeram7_64x21 = 1.7, fakeram7_256x32 = 1.7, fakeram7_64x28 = 1.7 }

# core clock, functional, 1,200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: each keeps its share of the period at 1,067 MHz
# (420, 470 and 375 ps of 937), since the fabric's side of each path
# shrinks with its clock too

# input stream: 420 x 833/937
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.373]

# tready: 470 x 833/937
[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.418]

# output stream: 375 x 833/937
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.333]

# synchronous reset: 470 x 833/937
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.418]

# latency with no input stall, length 256, in cycles as at 1,067 MHz
[[goal]]
figure = "bench_max_latency_cycles"
max = 848

# one sample per cycle: a record takes its sample count plus the latency
[[goal]]
figure = "record_overhead_cycles"
value = "bench_record_cycles - bench_record_samples"
max = 848

# the same outline as the 1,067 MHz block: 213.84 x 106.92 um (2:1)
[[goal]]
figure = "die_area_um2"
min = 22863
max = 22864

[[goal]]
figure = "die_width_um"
min = 213.83
max = 213.85

[[goal]]
figure = "die_height_um"
min = 106.91
max = 106.93
