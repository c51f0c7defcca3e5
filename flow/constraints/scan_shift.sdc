# Scan shift mode

# Hold scan_en high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Keep the stream and reset budgets of the functional mode, because the
# fabric keeps driving and sampling them on the same clock during a shift
set period 10000
set scan_input_delay 2000
set scan_output_delay 2000
source flow/constraints/common.sdc
