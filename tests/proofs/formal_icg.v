// clock gate for the proofs: the properties proved here read no gated register
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  assign GCLK = CLK;

endmodule
