module eq_ring_node (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic       register_write,
  output logic [7:0] register_address,
  output logic [7:0] register_wdata,
  input  logic [7:0] register_rdata
);

  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] byte_index;
  logic       header;
  logic       for_this_node;
  logic       access_write;
  logic [5:0] hops_left;
  logic [7:0] header_out;
  logic       out_valid;

  // first stage
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data <= ring_in_data;
    end
  end

  // packet position and ownership
  // an idle cycle ends any packet, so a packet cut short never reaches byte 2
  // and is neither written nor answered
  assign header = (byte_index == 2'd0);
  assign hops_left = in_data[5:0] - 6'd1;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      for_this_node <= 1'b0;
      access_write <= 1'b0;
    end else if (~in_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
      if (header) begin
        for_this_node <= ~in_data[6] & (in_data[5:0] == 6'd0);
        access_write <= in_data[7];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid & (byte_index == 2'd1)) begin
      register_address <= in_data;
    end
  end

  assign register_write = in_valid & (byte_index == 2'd2) & for_this_node & access_write;
  assign register_wdata = in_data;

  // second stage
  assign header_out = in_data[6] ? in_data
                    : (in_data[5:0] == 6'd0) ? {in_data[7], 1'b1, 6'd0}
                    : {in_data[7], 1'b0, hops_left};

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      if (header) begin
        ring_out_data <= header_out;
      end else if ((byte_index == 2'd2) & for_this_node & ~access_write) begin
        ring_out_data <= register_rdata;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  assign ring_out_valid = out_valid & rst_n;

endmodule
