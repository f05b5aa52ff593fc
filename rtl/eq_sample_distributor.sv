module eq_sample_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic [31:0] s_axis_smp_tdata,
  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,
  input  logic        s_axis_smp_tlast,
  input  logic        path_offered,
  input  logic        list_busy_next,
  input  logic        list_seen,
  output logic        window_open_next,
  output logic        frame_start_slot_next,
  output logic        frame_start,
  output logic        sample_zero_offered,
  input  logic [3:0]  smp_ready,
  output logic [3:0]  smp_valid,
  output logic [31:0] smp_data,
  output logic        smp_last,
  output logic        framing_error
);

  logic        tready;
  logic        fill;
  logic        fill_ready;
  logic        discard;
  logic        accept;
  logic        take;
  logic        store;
  logic [9:0]  count;
  logic [9:0]  count_plus;
  logic [9:0]  count_next;
  logic        count_end;
  logic        tlast_early;
  logic        tlast_missing;
  logic        fill_next;
  logic        discard_next;
  logic        frame_first_now;
  logic        frame_first_plus;
  logic        subblock_first_now;
  logic        subblock_first_plus;
  logic        window_now;
  logic        window_plus;
  logic        frame_first_next;
  logic        subblock_first_next;
  logic        bank_free_next;
  logic        bank_open_next;
  logic        path_first;
  logic        frame_start_allowed;
  logic        tready_next;
  logic        fill_ready_next;
  logic [3:0]  smp_ready_q;
  logic        input_valid;
  logic [31:0] input_data;
  logic [9:0]  input_index;

  // stored samples: taken from the port, or zeros filled after an early tlast
  assign accept = s_axis_smp_tvalid & tready;
  assign take = accept & ~discard;
  assign store = take | fill_ready;

  // next sample predicates, both cases precomputed from registers
  assign count_plus = count + 10'd1;
  assign count_next = store ? count_plus : count;

  assign frame_first_now = (count == 10'd0);
  assign frame_first_plus = (count_plus == 10'd0);
  assign subblock_first_now = (count[7:0] == 8'd0);
  assign subblock_first_plus = (count_plus[7:0] == 8'd0);
  assign window_now = frame_first_now | (count > 10'd768);
  assign window_plus = frame_first_plus | (count_plus > 10'd768);

  assign frame_first_next = store ? frame_first_plus : frame_first_now;
  assign subblock_first_next = store ? subblock_first_plus : subblock_first_now;
  assign window_open_next = store ? window_plus : window_now;
  assign bank_free_next = smp_ready_q[count_next[9:8]];
  assign bank_open_next = ~subblock_first_next | bank_free_next;

  // frame end
  // a tlast before sample 1023 starts the zero fill; sample 1023 without
  // tlast ends the frame and discards the port up to the next tlast
  assign count_end = (count == 10'd1023);
  assign tlast_early = take & s_axis_smp_tlast & ~count_end;
  assign tlast_missing = take & ~s_axis_smp_tlast & count_end;
  assign fill_next = tlast_early | (fill & ~(fill_ready & count_end));
  assign discard_next = tlast_missing | (discard & ~(accept & s_axis_smp_tlast));

  // sample 0 against a path list
  // the first list offered in a window goes ahead of a sample 0 offered with
  // it; later lists take the slot only while no sample is offered
  assign path_first = path_offered & (~list_seen | ~s_axis_smp_tvalid);
  assign frame_start_allowed = ~list_busy_next & ~path_first;
  assign sample_zero_offered = s_axis_smp_tvalid & frame_first_now & ~discard & ~fill;

  // discarded samples wait for nothing but the enable
  assign tready_next = accept_enable
                     & (discard_next
                        | (~fill_next & bank_open_next & (~frame_first_next | frame_start_allowed)));
  assign fill_ready_next = accept_enable & fill_next & bank_open_next;
  assign frame_start_slot_next = tready_next & frame_first_next & ~discard_next;
  assign frame_start = take & frame_first_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      fill <= 1'b0;
      fill_ready <= 1'b0;
      discard <= 1'b0;
      count <= 10'd0;
      smp_ready_q <= 4'd0;
    end else begin
      tready <= tready_next;
      fill <= fill_next;
      fill_ready <= fill_ready_next;
      discard <= discard_next;
      count <= count_next;
      smp_ready_q <= smp_ready;
    end
  end

  assign s_axis_smp_tready = tready & rst_n;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      input_data <= fill_ready ? 32'd0 : s_axis_smp_tdata;
      input_index <= count;
    end
  end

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= tlast_early | tlast_missing;
    end
  end

endmodule
