# Jaconet-EQ clock and port constraints

# The mode file sets any case analysis, sources its grade's budgets, and sets
# period, scan_input_delay and scan_output_delay (ps) before it sources this
# file.
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port drivers and loads
# The hand-off timing views are written without the driving cell and the
# output load, which the timing model would otherwise count into every arc
# from an input and to an output, and the chip then counts again.
if { ![info exists ::views_without_driver] || !$::views_without_driver } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memory macros by 10%, because their Liberty has one typical view.
set macro_cells [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Input stream
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max $stream_input_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $tready_output_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $stream_output_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset
set_input_delay {*}$outside -max $reset_input_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
