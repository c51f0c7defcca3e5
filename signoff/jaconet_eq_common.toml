# Jaconet-EQ sign-off settings of both speed grades

[files]
synth = "build/flow/results/asap7/jaconet_eq/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/jaconet_eq/$variant/6_final.odb"
gds = "build/flow/results/asap7/jaconet_eq/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# Scan budgets, a fifth of the 10 ns shift period on each side
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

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

# Hold at FF after the timing repair on the routed layout, in both modes
# (every mode's hold is in this figure): flat chip timing has read hold
# inside an ASAP7 block 4 to 6 ps worse than the block alone, so each grade
# keeps at least 10 ps (specification, Timing repair after routing)
[[goal]]
figure = "hold_slack_ns"
min = 0.010
