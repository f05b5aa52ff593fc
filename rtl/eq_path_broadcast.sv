module eq_path_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_enable,
  input  logic [63:0]      s_axis_path_tdata,
  input  logic             s_axis_path_tvalid,
  output logic             s_axis_path_tready,
  input  logic             s_axis_path_tlast,
  output logic             offer_valid,
  input  logic             sample_offer_valid,
  input  logic             sample_offer_last,
  input  logic [2:0]       window_open_next,
  input  logic [1:0][2:0]  frame_start_slot_next,
  input  logic             frame_start,
  output logic [1:0]       list_busy_next,
  output logic             list_seen_next,
  input  logic [3:0]       path_ready,
  output logic [3:0]       path_valid,
  output logic [3:0][63:0] path_data,
  output logic [3:0]       path_last,
  output logic             list_missing,
  output logic             list_replaced,
  output logic             list_malformed
);

  logic [63:0]     offer_data;
  logic            offer_last;
  logic            offer_ready;
  logic            tready;
  logic [2:0]      tready_row;
  logic [1:0][2:0] tready_next;
  logic [1:0][2:0] tready_table;
  logic            accept;
  logic [3:0]      port_beat;
  logic [3:0]      port_beat_next;
  logic            port_end;
  logic            in_progress;
  logic            end_accepted;
  logic            list_seen;
  logic [3:0]      path_ready_q;
  logic            input_valid;
  logic [63:0]     input_data;
  logic            input_last;
  logic            input_first;
  logic            input_end;
  logic [3:0]      input_index;
  logic [3:0]      path_count;
  logic [3:0]      current_count;
  logic            well_formed;
  logic            list_held;
  logic            list_held_next;
  logic            first_seen;
  logic            end_good;
  logic            end_bad;

  // port registers
  always_ff @(posedge clk) begin
    offer_valid <= s_axis_path_tvalid;
    offer_data <= s_axis_path_tdata;
    offer_last <= s_axis_path_tlast;
  end

  // list framing at the registered offer, a list ends at its tlast or its
  // ninth beat; the next-state values are the framing of the current cycle
  assign accept = offer_valid & offer_ready;
  assign port_end = offer_last | (port_beat == 4'd8);
  assign in_progress = (port_beat != 4'd0);

  assign port_beat_next = accept ? (port_end ? 4'd0 : port_beat + 4'd1) : port_beat;
  assign end_accepted = accept & port_end;

  always_comb begin
    list_seen_next = list_seen;
    if (frame_start) begin
      list_seen_next = 1'b0;
    end else if (end_accepted) begin
      list_seen_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ready <= 1'b0;
      port_beat <= 4'd0;
      list_seen <= 1'b0;
      path_ready_q <= 4'd0;
    end else begin
      offer_ready <= tready;
      port_beat <= port_beat_next;
      list_seen <= list_seen_next;
      path_ready_q <= path_ready;
    end
  end

  // sample 0 waits while a list is open and for two cycles after one ends,
  // without and with a path offer in this cycle
  assign list_busy_next[0] = (port_beat_next != 4'd0) | end_accepted;
  assign list_busy_next[1] = list_busy_next[0] | tready;

  // window and port, for each offer that the port registers may take at the
  // next edge
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      for (int offer = 0; offer < 3; offer++) begin
        tready_next[path][offer] = accept_enable & (&path_ready_q) & window_open_next[offer]
                                 & ~frame_start_slot_next[path][offer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_table <= '0;
    end else begin
      tready_table <= tready_next;
    end
  end

  // the registered offers choose the entry
  assign tready_row = offer_valid ? tready_table[1] : tready_table[0];
  assign tready = sample_offer_valid ? (sample_offer_last ? tready_row[2] : tready_row[1]) : tready_row[0];
  assign s_axis_path_tready = tready & rst_n;

  // input stage at the registered offer
  assign input_valid = accept;
  assign input_data = offer_data;
  assign input_last = offer_last;
  assign input_first = ~in_progress;
  assign input_end = port_end;
  assign input_index = port_beat;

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
  // it, a well-formed end sets it, sample 0 takes it; sample 0 is known only
  // a cycle after the beats of its cycle leave the input stage, so their
  // events wait a cycle and the count runs a cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      end_good <= 1'b0;
      end_bad <= 1'b0;
      list_held <= 1'b0;
    end else begin
      first_seen <= input_valid & input_first;
      end_good <= input_valid & input_end & well_formed;
      end_bad <= input_valid & input_end & ~well_formed;
      list_held <= list_held_next;
    end
  end

  always_comb begin
    list_held_next = list_held;
    list_missing = 1'b0;
    list_replaced = 1'b0;
    list_malformed = 1'b0;
    if (frame_start) begin
      list_missing = ~list_held;
      list_held_next = 1'b0;
    end else begin
      list_replaced = first_seen & list_held;
      list_malformed = end_bad;
      if (end_good | end_bad) begin
        list_held_next = end_good;
      end else if (first_seen) begin
        list_held_next = 1'b0;
      end
    end
  end

endmodule
