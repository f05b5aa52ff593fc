module eq_round_sat (
  input  logic signed [24:0] value,
  output logic [15:0]        result,
  output logic               saturated
);

  logic signed [24:0] halved;

  assign halved = 25'((26'(value) + 26'sd1) >>> 1);

  eq_saturate u_saturate (
    .value     (halved),
    .result    (result),
    .saturated (saturated)
  );

endmodule
