module eq_mbist_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select_async,
  input  logic             start_async,
  output logic             select,
  output logic [3:0]       partition_bist_enable,
  output logic [3:0]       partition_bist_read,
  output logic [3:0]       partition_bist_write,
  output logic [3:0][7:0]  partition_bist_address,
  output logic [3:0][1:0]  partition_bist_pattern,
  input  logic [3:0][3:0]  partition_bist_fail,
  output logic             bist_enable,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic [1:0]       bist_pattern,
  input  logic [3:0]       reorder_bist_fail,
  output logic             status_done,
  output logic             status_fail,
  output logic [19:0]      status_memory_fail,
  output logic [19:0][7:0] status_first_address
);

  logic             select_sync;
  logic             start_sync;
  logic             armed;
  logic             select_armed;
  logic             run_request;
  logic             run_request_q;
  logic             running;
  logic             draining;
  logic [2:0]       drain_count;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second_op;
  logic             two_ops;
  logic             descending;
  logic             op_write;
  logic             op_value;
  logic             element_end;
  logic             clear_results;
  logic [3:0][3:0]  partition_fail_q;
  logic [5:0][7:0]  address_delay;
  logic [19:0]      fail_in;
  logic [19:0][7:0] fail_address;

  // select is honoured only once it has been seen low since rst_n, because a TAP left unreset
  // with jtag_tck stopped can power up with select at 1; its synchronizer resets to 1 so that
  // the reset value never counts as that low
  eq_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({start_async, select_async}),
    .sync_out ({start_sync, select_sync})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (~select_sync) begin
      armed <= 1'b1;
    end
  end

  assign select_armed = select_sync & armed;

  // run on a rising edge of start while selected
  // the two bits cross on separate flops, so they are taken as one request;
  // a start raised together with select still starts a run
  assign run_request = start_sync & select_armed;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | (two_ops & second_op);
  assign op_value = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign clear_results = running & ~draining & ~background & (element == 3'd1) & (address == 8'd0) & ~second_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      run_request_q <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      status_done <= 1'b0;
    end else begin
      select <= select_armed;
      run_request_q <= run_request;
      if (~select_armed) begin
        running <= 1'b0;
      end else if (run_request & ~run_request_q & ~running) begin
        running <= 1'b1;
        draining <= 1'b0;
        drain_count <= 3'd0;
        background <= 1'b0;
        element <= 3'd0;
        address <= 8'd0;
        second_op <= 1'b0;
        status_done <= 1'b0;
      end else if (running & draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd7) begin
          running <= 1'b0;
          status_done <= 1'b1;
        end
      end else if (running) begin
        if (two_ops & ~second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (~element_end) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
          end else if (~background) begin
            background <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
          end else begin
            draining <= 1'b1;
          end
        end
      end
    end
  end

  // memory operations, reorder memories driven straight from these flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_pattern <= 2'd0;
    end else begin
      bist_enable <= select_armed;
      bist_read <= select_armed & running & ~draining & ~op_write;
      bist_write <= select_armed & running & ~draining & op_write;
      bist_address <= address;
      bist_pattern <= {background, op_value};
    end
  end

  // one more stage toward each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_bist_enable <= 4'd0;
      partition_bist_read <= 4'd0;
      partition_bist_write <= 4'd0;
      partition_bist_address <= '0;
      partition_bist_pattern <= '0;
      partition_fail_q <= '0;
    end else begin
      partition_bist_enable <= {4{bist_enable}};
      partition_bist_read <= {4{bist_read}};
      partition_bist_write <= {4{bist_write}};
      partition_bist_address <= {4{bist_address}};
      partition_bist_pattern <= {4{bist_pattern}};
      partition_fail_q <= partition_bist_fail;
    end
  end

  // fail alignment
  // a partition fail returns 6 cycles after bist_read (top register, 4 cycles
  // in the partition, top register), a reorder fail 2
  always_ff @(posedge clk) begin
    address_delay <= {address_delay[4:0], bist_address};
  end

  for (genvar m = 0; m < 20; m++) begin : g_memory
    if (m < 16) begin : g_partition
      assign fail_in[m] = partition_fail_q[m / 4][m % 4];
      assign fail_address[m] = address_delay[5];
    end else begin : g_reorder
      assign fail_in[m] = reorder_bist_fail[m - 16];
      assign fail_address[m] = address_delay[1];
    end

    // results clear at the first read, not at start, so that they stay put
    // for several tck periods after done falls
    always_ff @(posedge clk) begin
      if (!rst_n || clear_results) begin
        status_memory_fail[m] <= 1'b0;
        status_first_address[m] <= 8'd0;
      end else if (running & fail_in[m] & ~status_memory_fail[m]) begin
        status_memory_fail[m] <= 1'b1;
        status_first_address[m] <= fail_address[m];
      end
    end
  end

  assign status_fail = |status_memory_fail;

endmodule
