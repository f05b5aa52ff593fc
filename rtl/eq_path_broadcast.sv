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
  input  logic             sample_zero_offered,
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

  localparam int LIST_END_CYCLES = 1024;

  logic        tready;
  logic        accept;
  logic        tready_next;
  logic [3:0]  port_beat;
  logic        port_end;
  logic        in_progress;
  logic        end_accepted;
  logic [9:0]  wait_count;
  logic [9:0]  wait_count_next;
  logic        cut_start;
  logic        cut;
  logic        cut_next;
  logic        closing;
  logic        closing_next;
  logic        closing_beat;
  logic        beat;
  logic [3:0]  path_ready_q;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_last;
  logic        input_first;
  logic        input_end;
  logic [3:0]  input_index;
  logic [3:0]  path_count;
  logic [3:0]  current_count;
  logic        well_formed;
  logic        list_held;

  // list framing at the port, a list ends at its tlast or its ninth beat
  assign accept = s_axis_path_tvalid & tready;
  assign in_progress = (port_beat != 4'd0);

  // a list in progress ends, malformed, once sample 0 has been offered in LIST_END_CYCLES cycles
  // since the source last offered a path beat; the block then closes it with beats of its own up
  // to its ninth, so that the partitions end it by their own rule, and the port stays low until
  // sample 0 is accepted
  assign cut_start = in_progress & ~closing & ~s_axis_path_tvalid & sample_zero_offered
                   & (wait_count == 10'(LIST_END_CYCLES - 1));
  assign closing_beat = closing & (&path_ready_q);
  assign beat = accept | closing_beat;
  assign port_end = (accept & s_axis_path_tlast) | (port_beat == 4'd8);
  assign closing_next = cut_start | (closing & ~(closing_beat & port_end));
  assign cut_next = cut_start | (cut & ~frame_start);
  assign wait_count_next = (~in_progress | closing | s_axis_path_tvalid) ? 10'd0
                         : sample_zero_offered ? wait_count + 10'd1 : wait_count;

  // sample 0 waits while a list is open and for two cycles after one ends
  assign list_busy_next = beat | in_progress | end_accepted;

  // window and port
  assign tready_next = accept_enable & (&path_ready_q) & window_open_next & ~frame_start_slot_next & ~cut_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      port_beat <= 4'd0;
      end_accepted <= 1'b0;
      list_seen <= 1'b0;
      path_ready_q <= 4'd0;
      wait_count <= 10'd0;
      closing <= 1'b0;
      cut <= 1'b0;
    end else begin
      tready <= tready_next;
      path_ready_q <= path_ready;
      end_accepted <= beat & port_end;
      wait_count <= wait_count_next;
      closing <= closing_next;
      cut <= cut_next;
      if (beat) begin
        port_beat <= port_end ? 4'd0 : port_beat + 4'd1;
      end
      if (frame_start) begin
        list_seen <= 1'b0;
      end else if (beat & port_end) begin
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
      input_valid <= beat;
    end
  end

  // a closing beat repeats the last data, without tlast
  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= s_axis_path_tdata;
    end
    if (beat) begin
      input_last <= accept & s_axis_path_tlast;
      input_first <= ~in_progress;
      input_end <= port_end;
      input_index <= port_beat;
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
  assign current_count = input_first ? input_data[19:16] : path_count;
  assign well_formed = input_last & (input_index == current_count) & (current_count <= 4'd8);

  always_ff @(posedge clk) begin
    if (input_valid & input_first) begin
      path_count <= input_data[19:16];
    end
  end

  // list counting for the window
  // the held list follows the partitions' staging list: a first beat drops
  // it, a well-formed end sets it, sample 0 takes it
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
      end else if (input_valid) begin
        list_replaced <= input_first & list_held;
        list_malformed <= input_end & ~well_formed;
        if (input_end) begin
          list_held <= well_formed;
        end else if (input_first) begin
          list_held <= 1'b0;
        end
      end
    end
  end

endmodule
