# Port budgets, 1,200 MHz grade

# Each port keeps its share of the 1,067 MHz period, scaled by 833/937,
# because the fabric's side of each path shrinks with its clock too.
set func_period 833
set stream_input_delay 373
set tready_output_delay 418
set stream_output_delay 333
set reset_input_delay 418
