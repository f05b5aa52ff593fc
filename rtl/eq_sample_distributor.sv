module eq_sample_distributor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accept_enable,
  input  logic [31:0]     s_axis_smp_tdata,
  input  logic            s_axis_smp_tvalid,
  output logic            s_axis_smp_tready,
  input  logic            s_axis_smp_tlast,
  output logic            offer_valid,
  output logic            offer_last,
  input  logic            path_offer_valid,
  input  logic [1:0]      list_busy_next,
  input  logic            list_seen_next,
  output logic [2:0]      window_open_next,
  output logic [1:0][2:0] frame_start_slot_next,
  output logic            frame_start,
  input  logic [3:0]      smp_ready,
  output logic [3:0]      smp_valid,
  output logic [31:0]     smp_data,
  output logic            smp_last,
  output logic            framing_error
);

  logic [31:0]     offer_data;
  logic            offer_ready;
  logic            offer_enable;
  logic [3:1]      offer_bank_free;
  logic [3:0]      offer_banks;
  logic            tready;
  logic [2:0]      tready_row;
  logic [1:0][2:0] tready_next;
  logic [1:0][2:0] tready_table;
  logic            fill;
  logic            fill_ready;
  logic            discard;
  logic            accept;
  logic            take;
  logic            store;
  logic [9:0]      count;
  logic [9:0]      count_plus;
  logic [9:0]      count_next;
  logic            count_end;
  logic            tlast_early;
  logic            tlast_missing;
  logic            fill_next;
  logic            discard_next;
  logic            bank_open;
  logic            fill_ready_next;
  logic [3:0]      smp_ready_q;
  logic            input_valid;
  logic [31:0]     input_data;
  logic [9:0]      input_index;

  // port registers
  always_ff @(posedge clk) begin
    offer_valid <= s_axis_smp_tvalid;
    offer_data <= s_axis_smp_tdata;
    offer_last <= s_axis_smp_tlast;
  end

  // frame state at the registered offer
  // these registers run one cycle behind the port, so they also keep that
  // cycle's tready, enable and bank flags; their next-state values are the
  // frame state of the current cycle
  assign accept = offer_valid & offer_ready;
  assign take = accept & ~discard;
  assign store = take | fill_ready;

  assign count_plus = count + 10'd1;
  assign count_next = store ? count_plus : count;

  // frame end
  // a tlast before sample 1023 starts the zero fill; sample 1023 without
  // tlast ends the frame and discards the port up to the next tlast
  assign count_end = (count == 10'd1023);
  assign tlast_early = take & offer_last & ~count_end;
  assign tlast_missing = take & ~offer_last & count_end;
  assign fill_next = tlast_early | (fill & ~(fill_ready & count_end));
  assign discard_next = tlast_missing | (discard & ~(accept & offer_last));

  // a fill ends at sample 1023 and never waits for bank 0, so no flag is kept for it
  assign offer_banks = {offer_bank_free, 1'b0};
  assign bank_open = (count_next[7:0] != 8'd0) | offer_banks[count_next[9:8]];
  assign fill_ready_next = offer_enable & fill_next & bank_open;
  assign frame_start = take & (count == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ready <= 1'b0;
      offer_enable <= 1'b0;
      offer_bank_free <= 3'd0;
      fill <= 1'b0;
      fill_ready <= 1'b0;
      discard <= 1'b0;
      count <= 10'd0;
      smp_ready_q <= 4'd0;
    end else begin
      offer_ready <= tready;
      offer_enable <= accept_enable;
      offer_bank_free <= smp_ready_q[3:1];
      fill <= fill_next;
      fill_ready <= fill_ready_next;
      discard <= discard_next;
      count <= count_next;
      smp_ready_q <= smp_ready;
    end
  end

  // tready for each offer that the port registers may take at the next edge
  // entries are indexed by the path offer, then by no sample, a sample and a
  // sample with tlast; discarded samples wait for nothing but the enable
  always_comb begin
    logic [9:0] position;
    logic [2:0] first_at;
    logic [2:0] window_at;
    logic [2:0] bank_open_at;
    logic [1:0] frame_first;
    logic [1:0] window;
    logic [1:0] bank_ready;
    logic       end_now;
    logic       accept_offer;
    logic       last_offer;
    logic       take_offer;
    logic       store_offer;
    logic       fill_offer;
    logic       discard_offer;
    logic       path_first;
    logic       start_allowed;

    // the registered count and the two after it, then this cycle's count and
    // the one after it by the registered store
    for (int step = 0; step < 3; step++) begin
      position = count + 10'(step);
      first_at[step] = (position == 10'd0);
      window_at[step] = first_at[step] | (position > 10'd768);
      bank_open_at[step] = (position[7:0] != 8'd0) | smp_ready_q[position[9:8]];
    end

    for (int step = 0; step < 2; step++) begin
      frame_first[step] = store ? first_at[step + 1] : first_at[step];
      window[step] = store ? window_at[step + 1] : window_at[step];
      bank_ready[step] = store ? bank_open_at[step + 1] : bank_open_at[step];
    end
    end_now = store ? (count == 10'd1022) : count_end;

    for (int offer = 0; offer < 3; offer++) begin
      accept_offer = (offer != 0) & tready;
      last_offer = (offer == 2);
      take_offer = accept_offer & ~discard_next;
      store_offer = take_offer | fill_ready_next;
      fill_offer = (take_offer & last_offer & ~end_now) | (fill_next & ~(fill_ready_next & end_now));
      discard_offer = (take_offer & ~last_offer & end_now) | (discard_next & ~(accept_offer & last_offer));
      window_open_next[offer] = window[store_offer];

      // sample 0 against a path list
      // the first list offered in a window goes ahead of a sample 0 offered
      // with it; later lists take the slot only while no sample is offered
      for (int path = 0; path < 2; path++) begin
        path_first = (path != 0) & (~list_seen_next | (offer == 0));
        start_allowed = ~list_busy_next[path] & ~path_first;
        tready_next[path][offer] = accept_enable
                                 & (discard_offer
                                    | (~fill_offer & bank_ready[store_offer]
                                       & (~frame_first[store_offer] | start_allowed)));
        frame_start_slot_next[path][offer] = tready_next[path][offer] & frame_first[store_offer] & ~discard_offer;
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
  assign tready_row = path_offer_valid ? tready_table[1] : tready_table[0];
  assign tready = offer_valid ? (offer_last ? tready_row[2] : tready_row[1]) : tready_row[0];
  assign s_axis_smp_tready = tready & rst_n;

  // input stage at the registered offer
  assign input_valid = store;
  assign input_data = fill_ready ? 32'd0 : offer_data;
  assign input_index = count;

  // partition bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        smp_valid[k] <= input_valid & (input_index[9:8] == k[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      smp_data <= input_data;
      smp_last <= (input_index[7:0] == 8'd255);
    end
  end

  // framing errors, one for each frame ended early or late
  assign framing_error = tlast_early | tlast_missing;

endmodule
