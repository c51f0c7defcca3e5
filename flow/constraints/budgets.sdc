# Port budgets, 1,067 MHz grade

# Functional period and the fabric's share of each port path (ps)
set func_period 937
set stream_input_delay 420
set tready_output_delay 470
set stream_output_delay 375
set reset_input_delay 470
