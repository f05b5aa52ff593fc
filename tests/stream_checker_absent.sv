// An empty module in the place of tb/eq_stream_checker.sv, with its ports, so that the bench can run
// alone on a copy of the RTL that the checker reports (make checker-window-slot).
module eq_stream_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_tvalid,
  input logic        smp_tready,
  input logic        smp_tlast,
  input logic        path_tvalid,
  input logic        path_tready,
  input logic        path_tlast,
  input logic [31:0] sym_tdata,
  input logic        sym_tvalid,
  input logic        sym_tready,
  input logic        sym_tlast,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_valid,
  input logic        jtag_tck,
  input logic        jtag_trst_n,
  input logic        jtag_tms,
  input logic        jtag_tdi,
  input logic        scan_en,
  input logic        scan_mode
);
endmodule
