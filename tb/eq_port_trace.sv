module eq_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] smp_data,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        smp_last,
  input logic [63:0] path_data,
  input logic        path_valid,
  input logic        path_ready,
  input logic        path_last,
  input logic [31:0] sym_data,
  input logic        sym_valid,
  input logic        sym_ready,
  input logic        sym_last
);

  // cycles since the last clk edge with rst_n low
  longint cycle = 0;
  longint lines = 0;
  logic   smp_ready_was = 1'bx;
  logic   path_ready_was = 1'bx;
  logic   sym_valid_was = 1'bx;

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;

    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      $display("PORT %0d smp %h %b", cycle, smp_data, smp_last);
      lines++;
    end
    if (path_valid === 1'b1 && path_ready === 1'b1) begin
      $display("PORT %0d path %h %b", cycle, path_data, path_last);
      lines++;
    end
    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      $display("PORT %0d sym %h %b", cycle, sym_data, sym_last);
      lines++;
    end

    if (smp_ready !== smp_ready_was) begin
      $display("PORT %0d smp tready %b", cycle, smp_ready);
      lines++;
    end
    if (path_ready !== path_ready_was) begin
      $display("PORT %0d path tready %b", cycle, path_ready);
      lines++;
    end
    if (sym_valid !== sym_valid_was) begin
      $display("PORT %0d sym tvalid %b", cycle, sym_valid);
      lines++;
    end
    smp_ready_was <= smp_ready;
    path_ready_was <= path_ready;
    sym_valid_was <= sym_valid;
  end

  // the handshake outputs just after rst_n falls, before any clock edge
  always @(negedge rst_n) begin
    #1ps;
    $display("PORT %0d reset smp tready %b path tready %b sym tvalid %b", cycle, smp_ready, path_ready, sym_valid);
    lines++;
  end

  final $display("PORT TRACE END %0d lines", lines);

endmodule

bind eq_top_tb eq_port_trace u_port_trace (
  .clk        (clk),
  .rst_n      (rst_n),
  .smp_data   (s_axis_smp_tdata),
  .smp_valid  (s_axis_smp_tvalid),
  .smp_ready  (s_axis_smp_tready),
  .smp_last   (s_axis_smp_tlast),
  .path_data  (s_axis_path_tdata),
  .path_valid (s_axis_path_tvalid),
  .path_ready (s_axis_path_tready),
  .path_last  (s_axis_path_tlast),
  .sym_data   (m_axis_sym_tdata),
  .sym_valid  (m_axis_sym_tvalid),
  .sym_ready  (m_axis_sym_tready),
  .sym_last   (m_axis_sym_tlast)
);
