module eq_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  scale_gain,
  output logic        idle,
  output logic        done,
  output logic        bank_req,
  output logic [7:0]  bank_addr,
  input  logic [31:0] bank_rdata,
  output logic        symbol_valid,
  output logic [31:0] symbol_data,
  output logic        symbol_last,
  output logic        saturated
);

  // reads, one a cycle
  logic       reading;
  logic [3:0] holdoff;
  logic [2:0] scale;

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= scale_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      bank_addr <= '0;
      holdoff <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        bank_addr <= '0;
      end else if (reading) begin
        bank_addr <= bank_addr + 8'd1;
        if (bank_addr == 8'd255) begin
          reading <= 1'b0;
          done <= 1'b1;
          holdoff <= 4'd8;
        end
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // the next ready is sampled only four cycles after the last symbol has left
  assign idle = !reading && (holdoff == 4'd0);
  assign bank_req = reading;

  // solution word
  logic        read_pending;
  logic        read_last;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      read_pending <= reading;
      read_last <= reading && (bank_addr == 8'd255);
      word_valid <= read_pending;
      word_last <= read_last;
    end
  end

  logic word_clk;

  eq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= bank_rdata;
  end

  // output scale 2^(2 - max(sg, 0))
  logic [1:0] clip;

  always_comb begin
    clip = '0;
    for (int part = 0; part < 2; part++) begin
      logic signed [15:0] x;
      logic signed [17:0] widened;
      logic signed [15:0] scaled;
      x = word[16*part+15 -: 16];
      widened = 18'(x);
      scaled = x;
      case (scale)
        3'd0: widened = widened <<< 2;
        3'd1: widened = widened <<< 1;
        3'd2: widened = widened;
        3'd3: scaled = 16'((17'(x) + 17'sd1) >>> 1);
        3'd4: scaled = 16'((17'(x) + 17'sd2) >>> 2);
        default: scaled = 16'((17'(x) + 17'sd4) >>> 3);
      endcase
      if (scale <= 3'd2) begin
        if (widened > 18'sd32767) begin
          scaled = 16'sh7fff;
          clip[part] = 1'b1;
        end else if (widened < -18'sd32768) begin
          scaled = -16'sh8000;
          clip[part] = 1'b1;
        end else begin
          scaled = 16'(widened);
        end
      end
      symbol_data[16*part+15 -: 16] = scaled;
    end
  end

  assign symbol_valid = word_valid;
  assign symbol_last = word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= word_valid & (clip != 2'b00);
    end
  end

endmodule
