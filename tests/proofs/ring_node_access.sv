// design and mutant on the same ring traffic and read data
module ring_node_access (
  input logic       ring_clk,
  input logic       rst_n,
  input logic [7:0] ring_in_data,
  input logic       ring_in_valid,
  input logic [7:0] register_rdata
);

  logic [7:0] design_out_data;
  logic       design_out_valid;
  logic       design_write;
  logic [7:0] design_address;
  logic [7:0] design_wdata;
  logic [7:0] mutant_out_data;
  logic       mutant_out_valid;
  logic       mutant_write;
  logic [7:0] mutant_address;
  logic [7:0] mutant_wdata;

  eq_ring_node u_design (
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (design_out_data),
    .ring_out_valid   (design_out_valid),
    .register_write   (design_write),
    .register_address (design_address),
    .register_wdata   (design_wdata),
    .register_rdata   (register_rdata)
  );

  eq_ring_node_mutant u_mutant (
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (mutant_out_data),
    .ring_out_valid   (mutant_out_valid),
    .register_write   (mutant_write),
    .register_address (mutant_address),
    .register_wdata   (mutant_wdata),
    .register_rdata   (register_rdata)
  );

  `define SAME(name) (u_design.name == u_mutant.name)

  logic same_state;
  logic tracked;
  logic same_outputs;

  assign same_state = `SAME(in_valid) && `SAME(in_data) && `SAME(byte_index) && `SAME(for_this_node) &&
                      `SAME(register_address) && `SAME(out_valid) && `SAME(ring_out_data);

  // the mutant holds the header's WRITE bit inverted on the address byte and as written on the data byte
  assign tracked = (u_design.byte_index != 2'd1 || u_mutant.access_write == !u_design.access_write) &&
                   (u_design.byte_index != 2'd2 || `SAME(access_write));

  assign same_outputs = design_out_data == mutant_out_data && design_out_valid == mutant_out_valid &&
                        design_write == mutant_write && design_address == mutant_address &&
                        design_wdata == mutant_wdata;

  // both copies start in the same state between packets, as reset and every idle cycle leave them;
  // access_write is free in each
  logic first = 1'b1;

  always @(posedge ring_clk) first <= 1'b0;

  always @* begin
    if (first) assume (same_state && u_design.byte_index == 2'd0);
    assert (same_outputs);
    if (!first) assert (same_state && tracked);
  end

endmodule
