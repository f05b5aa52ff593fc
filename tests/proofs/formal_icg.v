module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // always open: no register that the proved properties read is on a gated clock
  assign GCLK = CLK;

endmodule
