# Implementation constraints

# Leave scan_en free, so that timing repair sees the shift paths too. The
# scan ports take the functional budgets of the reset and the output stream.
set period $func_period
set scan_input_delay $reset_input_delay
set scan_output_delay $stream_output_delay
source flow/constraints/common.sdc

# Give paths from scan_en ten cycles for setup, and keep their hold check at
# the launch edge. scan_en only changes between a shift and a capture, at the
# 10 ns shift clock, so a one-cycle setup check on its tree of some 6,700 pins
# would only buy buffers and SLVT cells. Sign-off's modes hold scan_en
# constant, so the scan_en protocol of the interface document, which the scan
# shift simulation asserts, is what covers these paths.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Repair slew to 250 ps, 70 ps under the library's 320 ps limit. The
# twiddle tables' inverters read 310 ps with global-route wires in a trial of
# this flow and reached 372.5 ps routed in the first layout, a ratio of about
# 1.2, and the long scan links between clock groups reach 266 ps at global
# route under a 270 ps limit. No fanout limit is set, because a limit of 20
# split the DFE's history fanout into two stages of BUFx2 of 90 to 100 ps
# each, ahead of the tap clock gates' enables.
set_max_transition 250 [current_design]
