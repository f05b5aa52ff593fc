module lane_tags_check (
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

  // no unit issues tag 4 on lane 0, so the forward partial sum never takes it from there
  always @(posedge clk) begin
    if (flushed) assert (!(lane_out_valid[0] && lane_out_tag[0] == 8'd4));
  end

endmodule

bind eq_partition lane_tags_check u_lane_tags_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .lane_out_valid (lane_out_valid),
  .lane_out_tag   (lane_out_tag)
);
