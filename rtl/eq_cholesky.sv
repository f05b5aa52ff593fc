module eq_cholesky (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  output logic             band_req,
  output logic             band_we,
  output logic [7:0]       band_addr,
  output logic [255:0]     band_wdata,
  input  logic [255:0]     band_rdata,
  output logic [1:0]       lane_valid,
  output logic [1:0][31:0] lane_a,
  output logic [1:0][31:0] lane_b,
  output logic [1:0]       lane_conj,
  output logic [1:0]       lane_sub,
  output logic [1:0][79:0] lane_acc,
  output logic [1:0][7:0]  lane_tag,
  input  logic [1:0]       lane_out_valid,
  input  logic [1:0][79:0] lane_out_acc,
  input  logic [1:0][7:0]  lane_out_tag,
  output logic [43:0]       store_write,
  output logic [43:0][79:0] store_value,
  input  logic [43:0][79:0] stored,
  output logic             clamp,
  output logic             saturated
);

  // each row takes 14 cycles; rows -7 to -1 run with U forced to 0, which moves
  // the first band entries into the window without a separate load path
  localparam logic [3:0] LAST_PHASE = 4'd13;

  // lane schedule as {valid, a, b} for W[j + a][b - a] -= cmul(U[j][a], U[j][b]);
  // phases 10 to 13 serve the current row, phases 0 to 9 the previous one. The lanes read W
  // three phases after the issue, so each update (a, 7) is issued before its fresh entry is
  // reloaded, and each (a, b) no later than one phase after the (a + 1, b + 1) that overwrites it.
  function automatic logic [6:0] schedule(input int lane, input int phase_index);
    case (phase_index)
      10, 11, 12, 13: return {1'b1, (lane == 0) ? 3'd1 : 3'd2, 3'(phase_index - 8)};
      0, 1:           return {1'b1, (lane == 0) ? 3'd1 : 3'd2, 3'(phase_index + 6)};
      2:              return (lane == 0) ? 7'b1_011_111 : 7'b1_100_111;
      3:              return (lane == 0) ? 7'b1_011_110 : 7'b1_101_111;
      4:              return (lane == 0) ? 7'b1_100_110 : 7'b1_011_101;
      5:              return (lane == 0) ? 7'b1_110_111 : 7'b1_101_110;
      6:              return (lane == 0) ? 7'b1_100_101 : 7'b1_011_100;
      7:              return (lane == 0) ? 7'b1_111_111 : 7'b1_110_110;
      8:              return (lane == 0) ? 7'b1_101_101 : 7'b1_011_011;
      9:              return (lane == 0) ? 7'b1_100_100 : 7'b0_111_111;
      default:        return 7'b0_111_111;
    endcase
  endfunction

  logic                busy;
  logic [3:0]          phase;
  logic signed [9:0]   row;
  logic                row_real;
  logic                previous_real;
  logic                issue_current;
  logic                issue_previous;
  logic signed [9:0]   read_row;
  logic                rdata_valid;

  logic signed [39:0]  next_diagonal;
  logic [31:0]         fresh [1:6];
  logic [15:0]         fresh_diagonal;
  logic [31:0]         pivot_row [1:6];
  logic [31:0]         pivot_last;
  logic [6:1]          pivot_row_saturated;
  logic [31:0]         u [1:7];

  logic [79:0]         operand_acc [1:7][1:7];
  logic [15:0][79:0]   late_acc [2];
  logic [15:0][31:0]   slot_a [2];
  logic [15:0][31:0]   slot_b [2];
  logic [15:0][7:0]    slot_tag [2];
  logic [15:0]         slot_valid [2];

  logic [31:0]         lane_rounded [2];
  logic [1:0]          lane_saturated_re;
  logic [1:0]          lane_saturated_im;

  logic signed [39:2]  pivot;
  logic                pivot_low;
  logic [29:2]         clamped_pivot;
  logic [15:0]         y;
  logic [2:0]          s;
  logic [31:0]         scale_value;
  logic [31:0]         scale_result;
  logic                scale_saturated;

  logic signed [23:0]  square_re_high;
  logic signed [23:0]  square_re_low;
  logic signed [23:0]  square_im_high;
  logic signed [23:0]  square_im_low;
  logic signed [31:0]  square_re;
  logic signed [31:0]  square_im;
  logic [32:0]         square_sum;

  // row sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      row <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        phase <= '0;
        row <= -10'sd7;
      end else if (busy) begin
        if (phase == LAST_PHASE) begin
          phase <= '0;
          row <= row + 10'sd1;
        end else begin
          phase <= phase + 4'd1;
        end
        if (row == 10'sd256 && phase == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign row_real = (row >= 10'sd0) && (row <= 10'sd255);
  assign previous_real = (row >= 10'sd1) && (row <= 10'sd256);
  assign issue_current = (row <= 10'sd254);
  assign issue_previous = (row >= -10'sd6) && (row <= 10'sd255);

  // band port: U row j - 1 written in phase 1, rows j to j + 7 read in phases 2 to 9
  assign read_row = row + 10'(signed'({1'b0, phase})) - 10'sd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_req <= 1'b0;
      band_we <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= band_req & ~band_we;
      band_req <= 1'b0;
      band_we <= 1'b0;
      if (busy && phase == 4'd0 && previous_real) begin
        band_req <= 1'b1;
        band_we <= 1'b1;
      end else if (busy && phase >= 4'd1 && phase <= 4'd8 && read_row >= 10'sd0 && read_row <= 10'sd255) begin
        band_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      band_addr <= 8'(row - 10'sd1);
    end else begin
      band_addr <= 8'(read_row);
    end
  end

  assign band_wdata = {u[7], u[6], u[5], u[4], u[3], u[2], u[1], 13'd0, s, y};

  // stores, in the Gram builder's window, which is idle while the engine runs: W[j + a][b - a]
  // at row 6 - a and column b - a, U in row 6, the band words entering the window in row 7, and
  // the next pivot row in the first six matched-filter sums
  localparam int FILTER_BASE = 36;

  function automatic int place(input int age, input int column);
    return (age * (age + 1)) / 2 + column;
  endfunction

  assign next_diagonal = stored[place(5, 0)][39:0];
  assign pivot_last = stored[place(7, 0)][31:0];
  assign fresh_diagonal = stored[place(7, 7)][15:0];

  for (genvar e = 1; e <= 7; e++) begin : g_stored
    assign u[e] = stored[place(6, e - 1)][31:0];
    if (e <= 6) begin : g_row
      assign fresh[e] = stored[place(7, e)][31:0];
      assign pivot_row[e] = stored[FILTER_BASE + e - 1][31:0];
      assign pivot_row_saturated[e] = stored[FILTER_BASE + e - 1][32];
    end
  end

  // lane operands; fresh off-diagonal entries carry 2^14 so that v needs no rounding add
  for (genvar a = 1; a <= 7; a++) begin : g_operand_row
    for (genvar b = 1; b <= 7; b++) begin : g_operand
      if (b < a) begin : g_none
        assign operand_acc[a][b] = '0;
      end else if (b == 7 && a == 7) begin : g_fresh_diagonal
        assign operand_acc[a][b] = {40'd0, {9{fresh_diagonal[15]}}, fresh_diagonal, 15'd0};
      end else if (b == 7) begin : g_fresh
        assign operand_acc[a][b] = {{9{fresh[a][31]}}, fresh[a][31:16], 15'h4000,
                                    {9{fresh[a][15]}}, fresh[a][15:0], 15'h4000};
      end else begin : g_entry
        assign operand_acc[a][b] = stored[place(6 - a, b - a)];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar p = 0; p < 16; p++) begin : g_slot
      localparam logic [6:0] OPERATION = schedule(l, p);
      localparam logic [6:0] LATE = schedule(l, (p < 3) ? p + 11 : p - 3);
      assign late_acc[l][p] = operand_acc[LATE[5:3]][LATE[2:0]];
      assign slot_a[l][p] = u[OPERATION[5:3]];
      assign slot_b[l][p] = u[OPERATION[2:0]];
      assign slot_tag[l][p] = {2'b00, OPERATION[5:0]};
      assign slot_valid[l][p] = OPERATION[6];
    end

    assign lane_valid[l] = busy && slot_valid[l][phase] && ((phase >= 4'd10) ? issue_current : issue_previous);
    assign lane_a[l] = slot_a[l][phase];
    assign lane_b[l] = slot_b[l][phase];
    assign lane_acc[l] = late_acc[l][phase];
    assign lane_tag[l] = slot_tag[l][phase];
    assign lane_conj[l] = 1'b1;
    assign lane_sub[l] = 1'b1;

    // v = sat16(rnd(W, 15)) for the next pivot row
    eq_saturate u_saturate_re (
      .value     (lane_out_acc[l][39:15]),
      .result    (lane_rounded[l][15:0]),
      .saturated (lane_saturated_re[l])
    );

    eq_saturate u_saturate_im (
      .value     (lane_out_acc[l][79:55]),
      .result    (lane_rounded[l][31:16]),
      .saturated (lane_saturated_im[l])
    );
  end

  // band words entering the window, 0 beyond the band; results of op (a, b) to window entry
  // (a - 1, b - 1), of op (1, b) to the next pivot row; U from the scaler. Nothing is stored
  // while the engine is idle, when the window belongs to the Gram builder.
  always_comb begin
    logic [1:0] hit;

    store_write = '0;
    store_value = '0;

    for (int e = 0; e <= 7; e++) begin
      store_write[place(7, e)] = busy && phase == 4'(e + 3);
      store_value[place(7, e)] = 80'(rdata_valid ? band_rdata[255 - 32 * e -: 32] : 32'd0);
    end

    for (int a = 1; a <= 6; a++) begin
      for (int b = a; b <= 6; b++) begin
        for (int l = 0; l < 2; l++) begin
          hit[l] = lane_out_valid[l] && lane_out_tag[l] == {2'b00, 3'(a + 1), 3'(b + 1)};
        end
        store_write[place(6 - a, b - a)] = busy && (hit != 2'b00);
        store_value[place(6 - a, b - a)] = hit[1] ? lane_out_acc[1] : lane_out_acc[0];
      end
    end

    for (int e = 1; e <= 6; e++) begin
      for (int l = 0; l < 2; l++) begin
        hit[l] = lane_out_valid[l] && lane_out_tag[l] == {5'b00001, 3'(e + 1)};
      end
      store_write[FILTER_BASE + e - 1] = busy && (hit != 2'b00);
      store_value[FILTER_BASE + e - 1] = hit[1] ? 80'({lane_saturated_re[1] | lane_saturated_im[1], lane_rounded[1]})
                                                : 80'({lane_saturated_re[0] | lane_saturated_im[0], lane_rounded[0]});
    end

    for (int e = 1; e <= 7; e++) begin
      store_write[place(6, e - 1)] = busy && phase == 4'((e + 7) % 14);
      store_value[place(6, e - 1)] = 80'(((e == 7) ? previous_real : row_real) ? scale_result : 32'd0);
    end
  end

  // pivot of the next row, without waiting for a lane
  always_ff @(posedge clk) begin
    if (phase == LAST_PHASE) begin
      pivot <= 38'((next_diagonal - 40'(signed'(square_sum))) >>> 2);
    end
  end

  assign pivot_low = pivot[39] || (pivot[38:16] == '0);

  always_ff @(posedge clk) begin
    clamped_pivot <= pivot_low ? 28'h000_4000 : pivot[29:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= busy && phase == 4'd0 && row_real && pivot_low;
    end
  end

  eq_rsqrt u_rsqrt (
    .clk   (clk),
    .pivot (clamped_pivot),
    .y     (y),
    .s     (s)
  );

  // scaling, one entry a cycle
  always_comb begin
    case (phase)
      4'd6:    scale_value = pivot_row[1];
      4'd7:    scale_value = pivot_row[2];
      4'd8:    scale_value = pivot_row[3];
      4'd9:    scale_value = pivot_row[4];
      4'd10:   scale_value = pivot_row[5];
      4'd11:   scale_value = pivot_row[6];
      default: scale_value = pivot_last;
    endcase
  end

  eq_scale u_scale (
    .clk       (clk),
    .value     (scale_value),
    .y         (y),
    .s         (s),
    .result    (scale_result),
    .saturated (scale_saturated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= 1'b0;
      for (int e = 1; e <= 6; e++) begin
        if (busy && phase == 4'(e + 7) && row_real && (scale_saturated || pivot_row_saturated[e])) begin
          saturated <= 1'b1;
        end
      end
      if (busy && phase == 4'd0 && previous_real && scale_saturated) begin
        saturated <= 1'b1;
      end
    end
  end

  // |U[j][1]|^2
  always_ff @(posedge clk) begin
    square_re_high <= 24'(signed'(u[1][15:0])) * 24'(signed'(u[1][15:8]));
    square_re_low <= 24'(signed'(u[1][15:0])) * 24'(signed'({1'b0, u[1][7:0]}));
    square_im_high <= 24'(signed'(u[1][31:16])) * 24'(signed'(u[1][31:24]));
    square_im_low <= 24'(signed'(u[1][31:16])) * 24'(signed'({1'b0, u[1][23:16]}));
  end

  always_ff @(posedge clk) begin
    square_re <= (32'(square_re_high) <<< 8) + 32'(square_re_low);
    square_im <= (32'(square_im_high) <<< 8) + 32'(square_im_low);
  end

  always_ff @(posedge clk) begin
    square_sum <= 33'(square_re) + 33'(square_im);
  end

endmodule
