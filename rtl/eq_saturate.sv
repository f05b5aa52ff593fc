module eq_saturate (
  input  logic signed [24:0] value,
  output logic [15:0]        result,
  output logic               saturated
);

  always_comb begin
    saturated = (value[24:15] != {10{value[15]}});
    if (!saturated) begin
      result = value[15:0];
    end else if (value[24]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
  end

endmodule
