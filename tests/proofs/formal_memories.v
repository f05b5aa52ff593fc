module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // read data free in every cycle
  (* anyseq *) reg [31:0] value;
  assign rd_out = value;

endmodule

module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  (* anyseq *) reg [127:0] value;
  assign rd_out = value;

endmodule

module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  (* anyseq *) reg [63:0] value;
  assign rd_out = value;

endmodule
