// lane 1's imaginary detector as drawn, the other three as written
module eq_saturate_lane #(
  parameter int LANE = 0
) (
  input  logic signed [24:0] value,
  output logic [15:0]        result,
  output logic               saturated
);

  if (LANE == 1) begin : g_detector
    eq_saturate_mutant u_saturate (.*);
  end else begin : g_detector
    eq_saturate u_saturate (.*);
  end

endmodule

// the engine where lane 1 returns no pivot-row result, as saturate_lane_tags proves in the partition
module saturate_engine #(
  parameter bit MUTANT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              band_req,
  output logic              band_we,
  output logic [7:0]        band_addr,
  output logic [255:0]      band_wdata,
  input  logic [255:0]      band_rdata,
  output logic [1:0]        lane_valid,
  output logic [1:0][31:0]  lane_a,
  output logic [1:0][31:0]  lane_b,
  output logic [1:0]        lane_conj,
  output logic [1:0]        lane_sub,
  output logic [1:0][79:0]  lane_acc,
  output logic [1:0][7:0]   lane_tag,
  input  logic [1:0]        lane_out_valid,
  input  logic [1:0][79:0]  lane_out_acc,
  input  logic [1:0][7:0]   lane_out_tag,
  output logic [43:0]       store_write,
  output logic [43:0][79:0] store_value,
  input  logic [43:0][79:0] stored,
  output logic              clamp,
  output logic              saturated
);

  logic [1:0] returned;

  assign returned = {lane_out_valid[1] && lane_out_tag[1][7:3] != 5'b00001, lane_out_valid[0]};

  if (MUTANT) begin : g_engine
    eq_cholesky_mutant u_engine (.*, .lane_out_valid (returned));
  end else begin : g_engine
    eq_cholesky u_engine (.*, .lane_out_valid (returned));
  end

endmodule

module saturate_design (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              band_req,
  output logic              band_we,
  output logic [7:0]        band_addr,
  output logic [255:0]      band_wdata,
  input  logic [255:0]      band_rdata,
  output logic [1:0]        lane_valid,
  output logic [1:0][31:0]  lane_a,
  output logic [1:0][31:0]  lane_b,
  output logic [1:0]        lane_conj,
  output logic [1:0]        lane_sub,
  output logic [1:0][79:0]  lane_acc,
  output logic [1:0][7:0]   lane_tag,
  input  logic [1:0]        lane_out_valid,
  input  logic [1:0][79:0]  lane_out_acc,
  input  logic [1:0][7:0]   lane_out_tag,
  output logic [43:0]       store_write,
  output logic [43:0][79:0] store_value,
  input  logic [43:0][79:0] stored,
  output logic              clamp,
  output logic              saturated
);

  saturate_engine #(.MUTANT (1'b0)) u_pair (.*);

endmodule

module saturate_mutant (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              band_req,
  output logic              band_we,
  output logic [7:0]        band_addr,
  output logic [255:0]      band_wdata,
  input  logic [255:0]      band_rdata,
  output logic [1:0]        lane_valid,
  output logic [1:0][31:0]  lane_a,
  output logic [1:0][31:0]  lane_b,
  output logic [1:0]        lane_conj,
  output logic [1:0]        lane_sub,
  output logic [1:0][79:0]  lane_acc,
  output logic [1:0][7:0]   lane_tag,
  input  logic [1:0]        lane_out_valid,
  input  logic [1:0][79:0]  lane_out_acc,
  input  logic [1:0][7:0]   lane_out_tag,
  output logic [43:0]       store_write,
  output logic [43:0][79:0] store_value,
  input  logic [43:0][79:0] stored,
  output logic              clamp,
  output logic              saturated
);

  saturate_engine #(.MUTANT (1'b1)) u_pair (.*);

endmodule
