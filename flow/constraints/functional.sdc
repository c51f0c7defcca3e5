# Functional mode

# Hold scan_en low, because this mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Give the scan ports the budgets of the reset and the output stream
set period $func_period
set scan_input_delay $reset_input_delay
set scan_output_delay $stream_output_delay
source flow/constraints/common.sdc
