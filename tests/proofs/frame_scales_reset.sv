module frame_scales_reset (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       list_count,
  input  logic [15:0]      list_s2,
  input  logic [7:0][31:0] list_gain,
  input  logic [7:0][2:0]  list_delay,
  output logic             done,
  output logic [3:0]       scale_gain,
  output logic [3:0]       scale_band,
  output logic [4:0]       scale_z,
  output logic [37:0]      s2_term
);

  logic reset_n;
  logic first = 1'b1;

  // rst_n is low at power-up, as the interface requires
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  eq_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (1'b0),
    .rst_sync_n  (reset_n)
  );

  eq_frame_scales u_frame_scales (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (start),
    .list_count (list_count),
    .list_s2    (list_s2),
    .list_gain  (list_gain),
    .list_delay (list_delay),
    .done       (done),
    .scale_gain (scale_gain),
    .scale_band (scale_band),
    .scale_z    (scale_z),
    .s2_term    (s2_term)
  );

endmodule

module frame_scales_reset_check (
  input logic clk,
  input logic rst_n,
  input logic group_done,
  input logic second_pass
);

  logic reset_before = 1'b0;
  logic loaded_before = 1'b0;

  // without its reset, amplitude_valid takes group_done & second_pass at a reset edge; that
  // reaches square_valid only if the next edge is out of reset
  always @(posedge clk) begin
    if (rst_n && !reset_before) assert (!loaded_before);
    reset_before <= rst_n;
    loaded_before <= group_done & second_pass;
  end

endmodule

bind eq_frame_scales frame_scales_reset_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .group_done  (group_done),
  .second_pass (second_pass)
);
