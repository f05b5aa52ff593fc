module eq_scale (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [15:0] y,
  input  logic [2:0]  s,
  output logic [31:0] result,
  output logic        saturated
);

  logic signed [24:0] high_re;
  logic signed [24:0] low_re;
  logic signed [24:0] high_im;
  logic signed [24:0] low_im;
  logic [2:0]         s_stage;
  logic signed [24:0] shifted_re;
  logic signed [24:0] shifted_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic [15:0]        rounded_re;
  logic [15:0]        rounded_im;
  logic               saturated_re;
  logic               saturated_im;

  // partial products, one per byte of y
  always_ff @(posedge clk) begin
    high_re <= 25'(signed'(value[15:0])) * 25'(signed'({1'b0, y[15:8]}));
    low_re  <= 25'(signed'(value[15:0])) * 25'(signed'({1'b0, y[7:0]}));
    high_im <= 25'(signed'(value[31:16])) * 25'(signed'({1'b0, y[15:8]}));
    low_im  <= 25'(signed'(value[31:16])) * 25'(signed'({1'b0, y[7:0]}));
    s_stage <= s;
  end

  // product, shifted to keep one bit below the rounding point
  assign product_re = (32'(high_re) <<< 8) + 32'(low_re);
  assign product_im = (32'(high_im) <<< 8) + 32'(low_im);

  always_ff @(posedge clk) begin
    shifted_re <= 25'(product_re >>> (4'd13 - {1'b0, s_stage}));
    shifted_im <= 25'(product_im >>> (4'd13 - {1'b0, s_stage}));
  end

  // round half up and saturate
  eq_round_sat u_round_re (
    .value     (shifted_re),
    .result    (rounded_re),
    .saturated (saturated_re)
  );

  eq_round_sat u_round_im (
    .value     (shifted_im),
    .result    (rounded_im),
    .saturated (saturated_im)
  );

  assign result = {rounded_im, rounded_re};
  assign saturated = saturated_re | saturated_im;

endmodule
