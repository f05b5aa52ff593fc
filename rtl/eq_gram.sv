module eq_gram (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  done,
  input  logic [37:0]           s2_term,
  input  logic [3:0]            scale_band,
  input  logic [4:0]            scale_z,
  input  logic [7:0][31:0]      taps,
  output logic [4:0]            slot_cycle,
  output logic                  slot_taps,
  output logic                  slot_end,
  output logic                  bank_req,
  output logic                  bank_we,
  output logic [7:0]            bank_addr,
  output logic [31:0]           bank_wdata,
  input  logic [31:0]           bank_rdata,
  output logic                  band_req,
  output logic                  band_we,
  output logic [7:0]            band_addr,
  output logic [255:0]          band_wdata,
  output logic [1:0]            lane_valid,
  output logic [1:0][31:0]      lane_a,
  output logic [1:0][31:0]      lane_b,
  output logic [1:0]            lane_conj,
  output logic [1:0]            lane_sub,
  output logic [1:0][79:0]      lane_acc,
  output logic [1:0][7:0]       lane_tag,
  input  logic [1:0]            lane_out_valid,
  input  logic [1:0][79:0]      lane_out_acc,
  input  logic [1:0][7:0]       lane_out_tag,
  input  logic [43:0]           store_write,
  input  logic [43:0][79:0]     store_value,
  output logic [43:0][79:0]     window,
  output logic                  saturated
);

  localparam int ENTRIES = 44;
  localparam int Z_BASE = 36;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_GRAM = 2'd1;
  localparam logic [1:0] KIND_FILTER = 2'd2;

  // slot schedule: {kind, d1, d2}, the matched filter uses d1 as its delay
  function automatic logic [7:0] schedule(input int lane, input logic [4:0] cycle);
    logic [7:0] op;
    op = {KIND_NONE, 6'd0};
    if (lane == 0) begin
      case (cycle)
        5'd0: op = {KIND_GRAM, 3'd7, 3'd7};
        5'd1: op = {KIND_GRAM, 3'd7, 3'd6};
        5'd2: op = {KIND_GRAM, 3'd7, 3'd5};
        5'd3: op = {KIND_GRAM, 3'd7, 3'd4};
        5'd12: op = {KIND_GRAM, 3'd5, 3'd5};
        5'd13: op = {KIND_GRAM, 3'd5, 3'd4};
        5'd14: op = {KIND_GRAM, 3'd5, 3'd3};
        5'd15: op = {KIND_GRAM, 3'd5, 3'd2};
        5'd16: op = {KIND_GRAM, 3'd5, 3'd1};
        5'd17: op = {KIND_GRAM, 3'd5, 3'd0};
        5'd18: op = {KIND_GRAM, 3'd4, 3'd4};
        5'd19: op = {KIND_GRAM, 3'd4, 3'd3};
        5'd20: op = {KIND_GRAM, 3'd4, 3'd2};
        5'd21: op = {KIND_GRAM, 3'd4, 3'd1};
        5'd22: op = {KIND_GRAM, 3'd4, 3'd0};
        5'd23: op = {KIND_GRAM, 3'd3, 3'd3};
        5'd24: op = {KIND_GRAM, 3'd3, 3'd2};
        5'd25: op = {KIND_GRAM, 3'd3, 3'd1};
        default: op = {KIND_NONE, 6'd0};
      endcase
    end else begin
      case (cycle)
        5'd0: op = {KIND_GRAM, 3'd7, 3'd3};
        5'd1: op = {KIND_GRAM, 3'd7, 3'd2};
        5'd2: op = {KIND_GRAM, 3'd7, 3'd1};
        5'd3: op = {KIND_GRAM, 3'd7, 3'd0};
        5'd4: op = {KIND_FILTER, 3'd7, 3'd0};
        5'd5: op = {KIND_GRAM, 3'd6, 3'd6};
        5'd6: op = {KIND_GRAM, 3'd6, 3'd5};
        5'd7: op = {KIND_GRAM, 3'd6, 3'd4};
        5'd8: op = {KIND_GRAM, 3'd6, 3'd3};
        5'd9: op = {KIND_GRAM, 3'd6, 3'd2};
        5'd10: op = {KIND_GRAM, 3'd6, 3'd1};
        5'd11: op = {KIND_GRAM, 3'd6, 3'd0};
        5'd12: op = {KIND_GRAM, 3'd3, 3'd0};
        5'd13: op = {KIND_GRAM, 3'd2, 3'd2};
        5'd14: op = {KIND_GRAM, 3'd2, 3'd1};
        5'd15: op = {KIND_GRAM, 3'd2, 3'd0};
        5'd16: op = {KIND_GRAM, 3'd1, 3'd1};
        5'd17: op = {KIND_GRAM, 3'd1, 3'd0};
        5'd18: op = {KIND_GRAM, 3'd0, 3'd0};
        5'd19: op = {KIND_FILTER, 3'd6, 3'd0};
        5'd20: op = {KIND_FILTER, 3'd5, 3'd0};
        5'd21: op = {KIND_FILTER, 3'd4, 3'd0};
        5'd22: op = {KIND_FILTER, 3'd3, 3'd0};
        5'd23: op = {KIND_FILTER, 3'd2, 3'd0};
        5'd24: op = {KIND_FILTER, 3'd1, 3'd0};
        5'd25: op = {KIND_FILTER, 3'd0, 3'd0};
        default: op = {KIND_NONE, 6'd0};
      endcase
    end
    return op;
  endfunction

  function automatic logic [5:0] entry_index(input logic [1:0] kind, input logic [2:0] row, input logic [2:0] column);
    if (kind == KIND_FILTER) begin
      return 6'(Z_BASE) + {3'd0, row};
    end
    return 6'((int'(row) * (int'(row) + 1)) / 2) + {3'd0, column};
  endfunction

  // entry of an operation, before or after the slot end shifts the window by one row
  function automatic logic [5:0] entry_of(input logic [7:0] op, input logic shifted);
    logic [2:0] d1;
    logic [2:0] d2;
    d1 = op[5:3];
    d2 = op[2:0];
    return entry_index(op[7:6], shifted ? d1 + 3'd1 : d1, d1 - d2);
  endfunction

  // slot counters, m is the sample plus one
  logic       running;
  logic [4:0] cycle;
  logic [8:0] sample;
  logic [4:0] cycle_next;

  assign cycle_next = (cycle == 5'd25) ? 5'd0 : cycle + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      sample <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        cycle <= '0;
        sample <= '0;
      end else if (running) begin
        cycle <= cycle_next;
        if (cycle == 5'd25) begin
          sample <= sample + 9'd1;
        end
        if ((sample == 9'd263) && (cycle == 5'd9)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign slot_cycle = cycle;
  assign slot_taps = running && (sample <= 9'd255);
  assign slot_end = running && (cycle == 5'd25);

  // rows inside the subblock, by delay
  logic [7:0] row_ok;

  for (genvar d = 0; d < 8; d++) begin : g_row_ok
    assign row_ok[d] = (sample >= 9'(d + 1)) && (sample <= 9'(d + 256));
  end

  // operation registers, loaded one cycle ahead
  logic [1:0][1:0]         op_kind;
  logic [1:0][2:0]         op_row;
  logic [1:0][2:0]         op_column;
  logic [1:0][7:0]         op_tag;
  logic [1:0][ENTRIES-1:0] acc_read;
  logic [4:0]              schedule_cycle;
  logic [4:0]              acc_cycle;

  assign schedule_cycle = start ? 5'd0 : cycle_next;

  // the lanes add the entry three cycles after the issue, so an operation issued at cycle 23 or
  // later is read after the slot end, from its shifted position
  assign acc_cycle = (schedule_cycle >= 5'd3) ? schedule_cycle - 5'd3 : schedule_cycle + 5'd23;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [7:0] op;
      logic [7:0] acc_op;
      op = schedule(lane, schedule_cycle);
      acc_op = schedule(lane, acc_cycle);
      op_kind[lane] <= op[7:6];
      op_row[lane] <= op[5:3];
      op_column[lane] <= op[2:0];
      // results that land on or after the slot end go to the shifted position
      op_tag[lane] <= {2'b01, entry_of(op, schedule_cycle >= 5'd21)};
      acc_read[lane] <= (acc_op[7:6] == KIND_NONE) ? '0 : (ENTRIES'(1) << entry_of(acc_op, acc_cycle >= 5'd23));
    end
  end

  // window entries: rows by age 0..7 with columns 0..age, then the filter sums; the Cholesky
  // engine keeps its stores here while the Gram is idle
  logic [ENTRIES-1:0][79:0] entry;
  logic [31:0]              sample_value;

  assign window = entry;

  // lane issue
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = running && (op_kind[lane] != KIND_NONE) && row_ok[op_row[lane]];
      lane_a[lane] = taps[op_row[lane]];
      lane_b[lane] = (op_kind[lane] == KIND_FILTER) ? sample_value : taps[op_column[lane]];
      lane_conj[lane] = 1'b1;
      lane_sub[lane] = 1'b0;
      lane_tag[lane] = op_tag[lane];
      lane_acc[lane] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_acc[lane] = lane_acc[lane] | (acc_read[lane][e] ? entry[e] : 80'd0);
      end
    end
  end

  // write-back, rounding the final update of each completed row
  logic [1:0]       back_valid;
  logic [1:0][5:0]  back_index;
  logic [1:0][3:0]  back_shift;
  logic [1:0][31:0] back_rounded;
  logic [1:0]       back_clip_re;
  logic [1:0]       back_clip_im;
  logic [1:0]       back_final;

  // sz runs from -2, so both shifts are taken on the value times 4
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [41:0] scaled_re;
      logic signed [41:0] scaled_im;
      logic [26:0]        rounded_re;
      logic [26:0]        rounded_im;
      back_valid[lane] = running && lane_out_valid[lane] && (lane_out_tag[lane][7:6] == 2'b01);
      back_index[lane] = lane_out_tag[lane][5:0];
      back_final[lane] = ((back_index[lane] >= 6'd28) && (back_index[lane] <= 6'd35)) || (back_index[lane] == 6'(Z_BASE + 7));
      back_shift[lane] = (back_index[lane] == 6'(Z_BASE + 7)) ? 4'(scale_z + 5'd2) : scale_band + 4'd2;
      scaled_re = $signed({lane_out_acc[lane][39:0], 2'b0}) >>> back_shift[lane];
      scaled_im = $signed({lane_out_acc[lane][79:40], 2'b0}) >>> back_shift[lane];
      rounded_re = 27'((scaled_re + 42'sd16384) >>> 15);
      rounded_im = 27'((scaled_im + 42'sd16384) >>> 15);
      back_clip_re[lane] = rounded_re[26:15] != {12{rounded_re[15]}};
      back_clip_im[lane] = rounded_im[26:15] != {12{rounded_im[15]}};
      back_rounded[lane][15:0] = back_clip_re[lane] ? {rounded_re[26], {15{~rounded_re[26]}}} : rounded_re[15:0];
      back_rounded[lane][31:16] = back_clip_im[lane] ? {rounded_im[26], {15{~rounded_im[26]}}} : rounded_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (back_valid[0] && back_final[0] && (back_clip_re[0] || ((back_index[0] != 6'd28) && back_clip_im[0]))) ||
                   (back_valid[1] && back_final[1] && (back_clip_re[1] || back_clip_im[1]));
    end
  end

  // each band entry has one writer lane, fixed by the schedule
  for (genvar x = 0; x < 8; x++) begin : g_row
    for (genvar j = 0; j <= x; j++) begin : g_column
      localparam int INDEX = (x * (x + 1)) / 2 + j;
      localparam int LANE = ((x == 7) && (j <= 3)) || (x == 5) || (x == 4) || ((x == 3) && (j <= 2)) ? 0 : 1;
      localparam int WIDTH = (j == 0) ? 40 : 80;

      logic             hit;
      logic             gated_clk;
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] shift_in;
      logic [WIDTH-1:0] written;

      assign hit = back_valid[LANE] && (back_index[LANE] == 6'(INDEX));

      if (x == 0) begin : g_diagonal_new
        assign shift_in = WIDTH'(s2_term);
      end else if (j == x) begin : g_corner_new
        assign shift_in = '0;
      end else begin : g_shift
        assign shift_in = entry[((x - 1) * x) / 2 + j][WIDTH-1:0];
      end

      if (x == 7) begin : g_rounded
        assign written = WIDTH'(back_rounded[LANE][WIDTH/40*16-1:0]);
      end else begin : g_raw
        assign written = lane_out_acc[LANE][WIDTH-1:0];
      end

      eq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (hit | slot_end | store_write[INDEX]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (hit) begin
          value <= written;
        end else if (store_write[INDEX]) begin
          value <= store_value[INDEX][WIDTH-1:0];
        end else begin
          value <= shift_in;
        end
      end

      assign entry[INDEX] = 80'(value);
    end
  end

  // matched-filter sums, all written by lane 1
  for (genvar d = 0; d < 8; d++) begin : g_filter
    logic        hit;
    logic        gated_clk;
    logic [79:0] value;
    logic [79:0] shift_in;
    logic [79:0] written;

    assign hit = back_valid[1] && (back_index[1] == 6'(Z_BASE + d));

    if (d == 0) begin : g_new
      assign shift_in = '0;
    end else begin : g_shift
      assign shift_in = entry[Z_BASE + d - 1];
    end

    if (d == 7) begin : g_rounded
      assign written = 80'(back_rounded[1]);
    end else begin : g_raw
      assign written = lane_out_acc[1];
    end

    eq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit | slot_end | store_write[Z_BASE + d]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (hit) begin
        value <= written;
      end else if (store_write[Z_BASE + d]) begin
        value <= store_value[Z_BASE + d];
      end else begin
        value <= shift_in;
      end
    end

    assign entry[Z_BASE + d] = value;
  end

  // memory requests, registered a cycle ahead
  logic in_subblock_rows;
  logic next_sample_exists;

  assign in_subblock_rows = sample >= 9'd8;
  assign next_sample_exists = sample <= 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_req <= 1'b0;
      bank_req <= 1'b0;
    end else begin
      band_req <= running && (cycle == 5'd7) && in_subblock_rows;
      bank_req <= running && (((cycle == 5'd8) && in_subblock_rows) || ((cycle == 5'd9) && next_sample_exists));
    end
  end

  always_ff @(posedge clk) begin
    band_we <= 1'b1;
    band_addr <= 8'(sample - 9'd8);
    bank_we <= cycle == 5'd8;
    bank_addr <= (cycle == 5'd8) ? 8'(sample - 9'd8) : sample[7:0];
  end

  assign bank_wdata = entry[Z_BASE + 7][31:0];

  for (genvar j = 0; j < 8; j++) begin : g_band_word
    if (j == 0) begin : g_diagonal
      assign band_wdata[31:0] = {16'd0, entry[28][15:0]};
    end else begin : g_entry
      assign band_wdata[32*j+31:32*j] = entry[28 + j][31:0];
    end
  end

  // sample of the next slot
  logic sample_clk;

  eq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_value <= next_sample_exists ? bank_rdata : 32'd0;
  end

endmodule
