module eq_rsqrt (
  input  logic        clk,
  input  logic [29:2] pivot,
  output logic [15:0] y,
  output logic [2:0]  s
);

  logic [2:0]  normal_s;
  logic [15:0] normal_f;
  logic [15:0] fraction;
  logic [2:0]  fraction_s;
  logic [15:0] base;
  logic [9:0]  slope;
  logic [15:0] table_base;
  logic [9:0]  table_slope;
  logic [9:0]  table_fraction;
  logic [2:0]  table_s;
  logic [14:0] partial_high;
  logic [14:0] partial_low;
  logic [15:0] partial_base;
  logic [2:0]  partial_s;
  logic [10:0] correction;
  logic [15:0] correction_base;
  logic [2:0]  correction_s;

  // normalize: shift left by pairs until bit 29 or 28 is set
  always_comb begin
    if (pivot[29:28] != 2'b00) begin
      normal_s = 3'd0;
    end else if (pivot[27:26] != 2'b00) begin
      normal_s = 3'd1;
    end else if (pivot[25:24] != 2'b00) begin
      normal_s = 3'd2;
    end else if (pivot[23:22] != 2'b00) begin
      normal_s = 3'd3;
    end else if (pivot[21:20] != 2'b00) begin
      normal_s = 3'd4;
    end else if (pivot[19:18] != 2'b00) begin
      normal_s = 3'd5;
    end else begin
      normal_s = 3'd6;
    end
  end

  always_comb begin
    case (normal_s)
      3'd0:    normal_f = pivot[29:14];
      3'd1:    normal_f = pivot[27:12];
      3'd2:    normal_f = pivot[25:10];
      3'd3:    normal_f = pivot[23:8];
      3'd4:    normal_f = pivot[21:6];
      3'd5:    normal_f = pivot[19:4];
      default: normal_f = pivot[17:2];
    endcase
  end

  always_ff @(posedge clk) begin
    fraction <= normal_f;
    fraction_s <= normal_s;
  end

  // table lookup
  eq_rsqrt_table u_table (
    .index (fraction[15:10]),
    .base  (base),
    .slope (slope)
  );

  always_ff @(posedge clk) begin
    table_base <= base;
    table_slope <= slope;
    table_fraction <= fraction[9:0];
    table_s <= fraction_s;
  end

  // interpolation
  always_ff @(posedge clk) begin
    partial_high <= 15'(table_slope) * 15'(table_fraction[9:5]);
    partial_low <= 15'(table_slope) * 15'(table_fraction[4:0]);
    partial_base <= table_base;
    partial_s <= table_s;
  end

  always_ff @(posedge clk) begin
    correction <= 11'(({1'b0, partial_high, 5'b0} + 21'(partial_low) + 21'd512) >> 10);
    correction_base <= partial_base;
    correction_s <= partial_s;
  end

  always_ff @(posedge clk) begin
    y <= correction_base - 16'(correction);
    s <= correction_s;
  end

endmodule
