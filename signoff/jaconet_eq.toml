# Jaconet-EQ sign-off configuration, 1,067 MHz grade

include = ["signoff/jaconet_eq.limits.toml", "signoff/jaconet_eq_common.toml"]
design = "design.json"

# The layout checks take several times the default time at 80,000 cells
patience = 4

# The flow variant whose layout is judged (signoff run ... -D variant=NAME),
# and its grade's constraints
[vars]
variant = "base"
constraints = "flow/constraints"

# Stream and reset budgets in shift mode, the functional ones, because the
# fabric keeps driving and sampling them on the same clock during a shift
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axis_tready", "m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["shift"]
output_ns = [0.0, 0.375]

# Scan budgets in functional mode, those of the reset and the output stream
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# Release 1.1 area and power targets, derived in the specification
[[goal]]
figure = "placed_cells"
max = 82000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.060

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 36.8
