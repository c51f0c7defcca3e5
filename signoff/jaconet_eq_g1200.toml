# Jaconet-EQ sign-off configuration, 1,200 MHz grade

include = ["signoff/jaconet_eq_g1200.limits.toml", "signoff/jaconet_eq_common.toml"]
design = "design_g1200.json"

# The layout checks take several times the default time at 80,000 cells
patience = 4

# The flow variant whose layout is judged (signoff run ... -D variant=NAME),
# and its grade's constraints
[vars]
variant = "g1200"
constraints = "flow/constraints/g1200"

# Stream and reset budgets in shift mode, the functional ones, because the
# fabric keeps driving and sampling them on the same clock during a shift
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["shift"]
input_ns = [0.0, 0.373]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.418]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["shift"]
output_ns = [0.0, 0.418]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["shift"]
output_ns = [0.0, 0.333]

# Scan budgets in functional mode, those of the reset and the output stream
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.418]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.333]
