module eq_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_enable,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  logic        macro_enable;
  logic        macro_clk;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_wdata;
  logic        pattern_even;
  logic        pattern_odd;
  logic        check_pending;
  logic [1:0]  check_pattern;
  logic        check_address_odd;
  logic        expected_even;
  logic        expected_odd;
  logic [63:0] expected_word;

  // bist input multiplexer
  assign pattern_even = bist_pattern[0] ^ (bist_pattern[1] & bist_address[0]);
  assign pattern_odd = bist_pattern[0] ^ (bist_pattern[1] & ~bist_address[0]);

  assign macro_enable = bist_enable ? (bist_read | bist_write) : req;
  assign macro_write = bist_enable ? bist_write : we;
  assign macro_address = bist_enable ? bist_address : addr;
  assign macro_wdata = bist_enable ? {32{pattern_odd, pattern_even}} : wdata;

  // the macro is clocked only on the edges that it takes
  eq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // read-data comparator
  always_ff @(posedge clk) begin
    check_pending <= bist_enable & bist_read;
    check_pattern <= bist_pattern;
    check_address_odd <= bist_address[0];
  end

  assign expected_even = check_pattern[0] ^ (check_pattern[1] & check_address_odd);
  assign expected_odd = check_pattern[0] ^ (check_pattern[1] & ~check_address_odd);
  assign expected_word = {32{expected_odd, expected_even}};

  always_ff @(posedge clk) begin
    bist_fail <= bist_enable & check_pending & (rdata != expected_word);
  end

endmodule
