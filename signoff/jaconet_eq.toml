# Jaconet-EQ sign-off configuration

include = "signoff/jaconet_eq.limits.toml"
design = "design.json"

# The layout checks take several times the default time at 80,000 cells
patience = 4

# The flow variant whose layout is judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/jaconet_eq/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/jaconet_eq/$variant/6_final.odb"
gds = "build/flow/results/asap7/jaconet_eq/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan budgets, a fifth of the 10 ns shift period on each side
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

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

# Fabric drivers and loads, the clock included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement"

# Memory macros, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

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
