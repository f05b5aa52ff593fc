module saturate_lane_tags_check (
  input logic            clk,
  input logic            reset_n,
  input logic [1:0]      lane_out_valid,
  input logic [1:0][7:0] lane_out_tag
);

  logic [3:0] reset_cycles = 4'd0;
  logic       flushed = 1'b0;

  // the lanes have no reset: count them empty after 8 reset cycles, half the interface's minimum
  always @(posedge clk) begin
    reset_cycles <= reset_n ? 4'd0 : (reset_cycles == 4'd15 ? 4'd15 : reset_cycles + 4'd1);
    flushed <= flushed | (reset_cycles >= 4'd8);
  end

  // no unit issues a pivot-row operation (tag 00001xxx) on lane 1, so the Cholesky engine never
  // stores lane 1's rounded result or its saturation
  always @(posedge clk) begin
    if (flushed) assert (!(lane_out_valid[1] && lane_out_tag[1][7:3] == 5'b00001));
  end

endmodule

bind eq_partition saturate_lane_tags_check u_saturate_lane_tags_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .lane_out_valid (lane_out_valid),
  .lane_out_tag   (lane_out_tag)
);
