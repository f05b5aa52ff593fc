module eq_lane_bank #(
  parameter int LANES = 2,
  parameter int TAG_WIDTH = 8
) (
  input  logic                            clk,
  input  logic [LANES-1:0]                in_valid,
  input  logic [LANES-1:0][31:0]          in_a,
  input  logic [LANES-1:0][31:0]          in_b,
  input  logic [LANES-1:0]                in_conj,
  input  logic [LANES-1:0]                in_sub,
  input  logic [LANES-1:0][79:0]          in_acc,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] in_tag,
  output logic [LANES-1:0]                out_valid,
  output logic [LANES-1:0][79:0]          out_acc,
  output logic [LANES-1:0][TAG_WIDTH-1:0] out_tag
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eq_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk       (clk),
      .in_valid  (in_valid[lane]),
      .in_a      (in_a[lane]),
      .in_b      (in_b[lane]),
      .in_conj   (in_conj[lane]),
      .in_sub    (in_sub[lane]),
      .in_acc    (in_acc[lane]),
      .in_tag    (in_tag[lane]),
      .out_valid (out_valid[lane]),
      .out_acc   (out_acc[lane]),
      .out_tag   (out_tag[lane])
    );
  end

endmodule
