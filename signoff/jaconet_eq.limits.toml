# Jaconet-EQ sign-off limits, from the block's requirements

kind = "block"
kit = "asap7"

# planned-size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power at full rate, added for the IR-drop analysis
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0, fakeregfile_32x46 = 3.0, fakeram7_64x21 = 1.5, fakeram7_256x32 = 1.5, fakeram7_64x28 = 1.5 }

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# input stream
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.470]

# output stream
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.375]

# synchronous reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]

# latency with no input stall, length 256
[[goal]]
figure = "bench_max_latency_cycles"
max = 848

# one sample per cycle: a record takes its sample count plus the latency
[[goal]]
figure = "record_overhead_cycles"
value = "bench_record_cycles - bench_record_samples"
max = 848

# die outline, fixed at RTL freeze: 213.84 x 106.92 um (2:1) from the frozen
# netlist at 54% starting utilization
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
