module eq_reorder_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             idle,
  input  logic [3:0]       sym_valid,
  input  logic [3:0][31:0] sym_data,
  input  logic [3:0]       sym_last,
  output logic [3:0]       sym_ready,
  output logic [31:0]      m_axis_sym_tdata,
  output logic             m_axis_sym_tvalid,
  input  logic             m_axis_sym_tready,
  output logic             m_axis_sym_tlast,
  output logic             frame_sent,
  input  logic             test_enable,
  input  logic             bist_enable,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [1:0]       bist_pattern,
  output logic [3:0]       bist_fail
);

  logic [3:0]       sym_valid_q;
  logic [3:0][31:0] sym_data_q;
  logic [3:0]       sym_last_q;
  logic [3:0][7:0]  symbol_index;
  logic [3:0][31:0] even_symbol;
  logic [3:0]       write_half;
  logic [3:0]       writing;
  logic [3:0][1:0]  written;
  logic [3:0]       write_now;
  logic [3:0]       port_req;
  logic [3:0]       port_we;
  logic [3:0][7:0]  port_addr;
  logic [3:0][63:0] port_wdata;
  logic [3:0][63:0] port_rdata;
  logic             reading;
  logic             read_half;
  logic [8:0]       read_word;
  logic [1:0]       read_memory;
  logic             frame_written;
  logic [2:0]       issue_pointer;
  logic [2:0]       fill_pointer;
  logic [2:0]       drain_pointer;
  logic             fifo_claimed;
  logic             issue;
  logic             request_valid;
  logic [1:0]       request_memory;
  logic             request_last;
  logic             return_valid;
  logic [1:0]       return_memory;
  logic             return_last;
  logic [3:0][63:0] fifo_data;
  logic [3:0]       fifo_last;
  logic             fifo_empty;
  logic [63:0]      head_data;
  logic             head_last;
  logic             phase;
  logic             feed;
  logic [31:0]      feed_data;
  logic             feed_last;
  logic             skid_valid;
  logic [31:0]      skid_data;
  logic             skid_last;
  logic             next_valid;
  logic             out_valid;
  logic             out_load;

  // partition side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_q <= 4'd0;
    end else begin
      sym_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    sym_data_q <= sym_data;
    sym_last_q <= sym_last;
  end

  for (genvar k = 0; k < 4; k++) begin : g_write
    assign write_now[k] = sym_valid_q[k] & symbol_index[k][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        symbol_index[k] <= 8'd0;
        write_half[k] <= 1'b0;
        writing[k] <= 1'b0;
        sym_ready[k] <= 1'b0;
      end else begin
        if (sym_valid_q[k]) begin
          writing[k] <= ~sym_last_q[k];
          if (sym_last_q[k]) begin
            symbol_index[k] <= 8'd0;
            write_half[k] <= ~write_half[k];
          end else begin
            symbol_index[k] <= symbol_index[k] + 8'd1;
          end
        end
        sym_ready[k] <= ~idle & ~writing[k] & ~sym_valid_q[k] & ~written[k][write_half[k]];
      end
    end

    always_ff @(posedge clk) begin
      if (sym_valid_q[k] & ~symbol_index[k][0]) begin
        even_symbol[k] <= sym_data_q[k];
      end
    end

    // subblock complete in one half, until its last word is read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[k] <= 2'd0;
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (write_now[k] & sym_last_q[k] & (write_half[k] == h[0])) begin
            written[k][h] <= 1'b1;
          end else if (issue & (read_memory == k[1:0]) & (read_word[6:0] == 7'd127) & (read_half == h[0])) begin
            written[k][h] <= 1'b0;
          end
        end
      end
    end

    // memory port, writes first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_req[k] <= 1'b0;
        port_we[k] <= 1'b0;
      end else begin
        port_req[k] <= write_now[k] | (issue & (read_memory == k[1:0]));
        port_we[k] <= write_now[k];
      end
    end

    always_ff @(posedge clk) begin
      if (write_now[k]) begin
        port_addr[k] <= {write_half[k], symbol_index[k][7:1]};
        port_wdata[k] <= {sym_data_q[k], even_symbol[k]};
      end else if (issue & (read_memory == k[1:0])) begin
        port_addr[k] <= {read_half, read_word[6:0]};
      end
    end

    eq_sram_256x64 u_sram (
      .clk          (clk),
      .req          (port_req[k]),
      .we           (port_we[k]),
      .addr         (port_addr[k]),
      .wdata        (port_wdata[k]),
      .rdata        (port_rdata[k]),
      .test_enable  (test_enable),
      .bist_enable  (bist_enable),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_fail    (bist_fail[k])
    );
  end

  // read issue from registered pointers only
  assign read_memory = read_word[8:7];
  assign frame_written = written[0][read_half] & written[1][read_half] & written[2][read_half] & written[3][read_half];
  assign fifo_claimed = (issue_pointer[1:0] == drain_pointer[1:0]) & (issue_pointer[2] != drain_pointer[2]);
  assign issue = reading & ~idle & ~fifo_claimed & ~write_now[read_memory];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      read_word <= 9'd0;
      issue_pointer <= 3'd0;
    end else begin
      if (~reading & ~idle & frame_written) begin
        reading <= 1'b1;
      end
      if (issue) begin
        read_word <= read_word + 9'd1;
        issue_pointer <= issue_pointer + 3'd1;
        if (read_word == 9'd511) begin
          reading <= 1'b0;
          read_half <= ~read_half;
        end
      end
    end
  end

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      return_valid <= 1'b0;
      fill_pointer <= 3'd0;
    end else begin
      request_valid <= issue;
      return_valid <= request_valid;
      if (return_valid) begin
        fill_pointer <= fill_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_memory <= read_memory;
    request_last <= (read_word == 9'd511);
    return_memory <= request_memory;
    return_last <= request_last;
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      fifo_data[fill_pointer[1:0]] <= port_rdata[return_memory];
      fifo_last[fill_pointer[1:0]] <= return_last;
    end
  end

  // prefetch FIFO to the skid register, from registers alone
  assign fifo_empty = (fill_pointer == drain_pointer);
  assign head_data = fifo_data[drain_pointer[1:0]];
  assign head_last = fifo_last[drain_pointer[1:0]];
  assign feed = ~fifo_empty & ~skid_valid;
  assign feed_data = phase ? head_data[63:32] : head_data[31:0];
  assign feed_last = phase & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      drain_pointer <= 3'd0;
    end else if (feed) begin
      phase <= ~phase;
      if (phase) begin
        drain_pointer <= drain_pointer + 3'd1;
      end
    end
  end

  // skid register, loaded whenever it is empty
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= feed_data;
      skid_last <= feed_last;
    end
  end

  // output register, the only load of tready with the skid's valid
  assign next_valid = skid_valid | ~fifo_empty;
  assign out_load = ~out_valid | m_axis_sym_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      frame_sent <= 1'b0;
      m_axis_sym_tlast <= 1'b0;
    end else begin
      frame_sent <= out_valid & m_axis_sym_tready & m_axis_sym_tlast;
      skid_valid <= ~out_load & next_valid;
      if (out_load) begin
        out_valid <= next_valid;
        if (next_valid) begin
          m_axis_sym_tlast <= skid_valid ? skid_last : feed_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load & next_valid) begin
      m_axis_sym_tdata <= skid_valid ? skid_data : feed_data;
    end
  end

  assign m_axis_sym_tvalid = out_valid & rst_n;

endmodule
