module eq_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic                 in_conj,
  input  logic                 in_sub,
  input  logic [79:0]          in_acc,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [79:0]          out_acc,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // input register
  logic                 input_valid;
  logic [31:0]          input_a;
  logic [31:0]          input_b;
  logic                 input_conj;
  logic                 input_sub;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    input_valid <= in_valid;
    input_a <= in_a;
    input_b <= in_b;
    input_conj <= in_conj;
    input_sub <= in_sub;
    input_tag <= in_tag;
  end

  // half products, each factor of b split into a signed high and an unsigned low byte
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  assign a_re = input_a[15:0];
  assign a_im = input_a[31:16];
  assign b_re_low = {1'b0, input_b[7:0]};
  assign b_im_low = {1'b0, input_b[23:16]};
  assign b_re_high = input_b[15:8];
  assign b_im_high = input_b[31:24];

  // Each pair of half products is summed as it is registered, so the product stage adds two words.
  // conj(a) flips the sign of the a_im terms.
  logic                 half_valid;
  logic                 half_sub;
  logic [TAG_WIDTH-1:0] half_tag;
  logic signed [25:0]   re_low;
  logic signed [25:0]   re_high;
  logic signed [25:0]   im_low;
  logic signed [25:0]   im_high;

  always_ff @(posedge clk) begin
    half_valid <= input_valid;
    half_sub <= input_sub;
    half_tag <= input_tag;
    if (input_conj) begin
      re_low <= 26'(a_re * b_re_low) + 26'(a_im * b_im_low);
      re_high <= 26'(a_re * b_re_high) + 26'(a_im * b_im_high);
      im_low <= 26'(a_re * b_im_low) - 26'(a_im * b_re_low);
      im_high <= 26'(a_re * b_im_high) - 26'(a_im * b_re_high);
    end else begin
      re_low <= 26'(a_re * b_re_low) - 26'(a_im * b_im_low);
      re_high <= 26'(a_re * b_re_high) - 26'(a_im * b_im_high);
      im_low <= 26'(a_re * b_im_low) + 26'(a_im * b_re_low);
      im_high <= 26'(a_re * b_im_high) + 26'(a_im * b_re_high);
    end
  end

  // complex product
  logic                 product_valid;
  logic                 product_sub;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [33:0]   product_re;
  logic signed [33:0]   product_im;

  always_ff @(posedge clk) begin
    product_valid <= half_valid;
    product_sub <= half_sub;
    product_tag <= half_tag;
    product_re <= 34'(re_low) + (34'(re_high) <<< 8);
    product_im <= 34'(im_low) + (34'(im_high) <<< 8);
  end

  // accumulate; the client presents in_acc three cycles after the issue, as the product arrives
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  assign acc_re = in_acc[39:0];
  assign acc_im = in_acc[79:40];

  always_ff @(posedge clk) begin
    out_valid <= product_valid;
    out_tag <= product_tag;
    if (product_sub) begin
      out_acc[39:0] <= acc_re - 40'(product_re);
      out_acc[79:40] <= acc_im - 40'(product_im);
    end else begin
      out_acc[39:0] <= acc_re + 40'(product_re);
      out_acc[79:40] <= acc_im + 40'(product_im);
    end
  end

endmodule
