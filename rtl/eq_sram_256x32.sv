module eq_sram_256x32 (
  input  logic         clk,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic         test_enable,
  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [1:0]   bist_pattern,
  output logic         bist_fail
);

  // test pattern words
  logic [31:0] write_pattern;
  logic [31:0] compare_pattern;
  logic         compare_pending;
  logic [1:0]   compare_select;
  logic         compare_odd;

  for (genvar b = 0; b < 32; b++) begin : g_pattern
    assign write_pattern[b] = bist_pattern[0] ^ (bist_pattern[1] & (bist_address[0] ^ (b % 2 == 1)));
    assign compare_pattern[b] = compare_select[0] ^ (compare_select[1] & (compare_odd ^ (b % 2 == 1)));
  end

  // macro inputs
  logic         macro_enable;
  logic         macro_clk;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [31:0] macro_wdata;

  assign macro_enable = bist_enable ? (bist_read | bist_write) : req;
  assign macro_write = bist_enable ? bist_write : we;
  assign macro_address = bist_enable ? bist_address : addr;
  assign macro_wdata = bist_enable ? write_pattern : wdata;

  // the macro is clocked only on the edges that it takes
  eq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // read compare
  always_ff @(posedge clk) begin
    compare_pending <= bist_enable & bist_read & ~bist_write;
    compare_select <= bist_pattern;
    compare_odd <= bist_address[0];
  end

  always_ff @(posedge clk) begin
    bist_fail <= compare_pending & (rdata != compare_pattern);
  end

endmodule
