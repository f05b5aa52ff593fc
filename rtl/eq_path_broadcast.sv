module eq_path_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_enable,
  input  logic [63:0]      s_axis_path_tdata,
  input  logic             s_axis_path_tvalid,
  output logic             s_axis_path_tready,
  input  logic             s_axis_path_tlast,
  input  logic             window_open_next,
  input  logic             frame_start_slot_next,
  input  logic             frame_start,
  output logic             list_busy_next,
  output logic             list_seen,
  input  logic [3:0]       path_ready,
  output logic [3:0]       path_valid,
  output logic [3:0][63:0] path_data,
  output logic [3:0]       path_last,
  output logic             list_missing,
  output logic             list_replaced,
  output logic             list_malformed
);

  logic        tready;
  logic        accept;
  logic        tready_next;
  logic        in_progress;
  logic [3:0]  path_ready_q;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_last;
  logic        header_expected;
  logic [3:0]  beat_index;
  logic [3:0]  path_count;
  logic [3:0]  current_index;
  logic [3:0]  current_count;
  logic        well_formed;
  logic        list_held;

  // window and port
  assign accept = s_axis_path_tvalid & tready;
  assign list_busy_next = accept | in_progress;
  assign tready_next = accept_enable & (&path_ready_q) & window_open_next & ~frame_start_slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      in_progress <= 1'b0;
      list_seen <= 1'b0;
      path_ready_q <= 4'd0;
    end else begin
      tready <= tready_next;
      path_ready_q <= path_ready;
      if (accept) begin
        in_progress <= ~s_axis_path_tlast;
      end
      if (frame_start) begin
        list_seen <= 1'b0;
      end else if (accept & s_axis_path_tlast) begin
        list_seen <= 1'b1;
      end
    end
  end

  assign s_axis_path_tready = tready & rst_n;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= s_axis_path_tdata;
      input_last <= s_axis_path_tlast;
    end
  end

  // one stage near each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= 4'd0;
    end else begin
      path_valid <= {4{input_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (input_valid) begin
        path_data[k] <= input_data;
        path_last[k] <= input_last;
      end
    end
  end

  // well-formedness
  assign current_index = header_expected ? 4'd0 : beat_index;
  assign current_count = header_expected ? input_data[19:16] : path_count;
  assign well_formed = (current_index == current_count) & (current_count <= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_expected <= 1'b1;
      beat_index <= 4'd0;
      path_count <= 4'd0;
    end else if (input_valid) begin
      header_expected <= input_last;
      if (header_expected) begin
        path_count <= input_data[19:16];
      end
      if (current_index != 4'd15) begin
        beat_index <= current_index + 4'd1;
      end
    end
  end

  // list counting for the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_held <= 1'b0;
      list_missing <= 1'b0;
      list_replaced <= 1'b0;
      list_malformed <= 1'b0;
    end else begin
      list_missing <= 1'b0;
      list_replaced <= 1'b0;
      list_malformed <= 1'b0;
      if (frame_start) begin
        list_missing <= ~list_held;
        list_held <= 1'b0;
      end else if (input_valid & input_last) begin
        list_held <= well_formed;
        list_replaced <= well_formed & list_held;
        list_malformed <= ~well_formed;
      end
    end
  end

endmodule
