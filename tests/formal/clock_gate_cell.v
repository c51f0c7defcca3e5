// Clock-gate cell, kept as a box for scripts/ungate_clocks.py

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
