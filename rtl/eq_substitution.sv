module eq_substitution (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             done,
  output logic             band_req,
  output logic             band_we,
  output logic [7:0]       band_addr,
  output logic [255:0]     band_wdata,
  input  logic [255:0]     band_rdata,
  output logic             bank_req,
  output logic             bank_we,
  output logic [7:0]       bank_addr,
  output logic [31:0]      bank_wdata,
  input  logic [31:0]      bank_rdata,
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
  output logic             saturated
);

  // each row takes 8 cycles; forward runs rows -8 to 255 and back rows 257 down
  // to -1, and the rows outside 0 to 255 move the first entries into place with
  // a result forced to 0
  localparam logic [2:0] LAST_PHASE = 3'd7;

  // lane schedule: entry e of the row for each lane and phase 0 to 3, 0 for none
  function automatic logic [2:0] schedule(input int lane, input int phase_index);
    case (phase_index)
      0:       return (lane == 0) ? 3'd1 : 3'd2;
      1:       return (lane == 0) ? 3'd3 : 3'd4;
      2:       return (lane == 0) ? 3'd5 : 3'd6;
      3:       return (lane == 0) ? 3'd7 : 3'd0;
      default: return 3'd0;
    endcase
  endfunction

  logic                busy;
  logic                backward;
  logic [2:0]          phase;
  logic signed [9:0]   row;
  logic                row_real;
  logic                next_real;
  logic                previous_real;
  logic                band_read;
  logic                bank_write;
  logic                bank_read;
  logic                band_rdata_valid;
  logic                bank_rdata_valid;

  logic [31:0]         u [1:7];
  logic                u_load;
  logic [15:0]         y;
  logic [2:0]          s;
  logic [31:0]         held_u;
  logic [15:0]         held_y;
  logic [2:0]          held_s;

  logic [79:0]         partial [1:6];
  logic [31:0]         fresh_z;
  logic [31:0]         base_w;
  logic [31:0]         latest;
  logic [31:0]         x [2:6];
  logic                x_clear;
  logic                x_shift;
  logic signed [39:0]  sum_re;
  logic signed [39:0]  sum_im;

  logic [31:0]         lane_rounded;
  logic                lane_saturated_re;
  logic                lane_saturated_im;
  logic                work_clk;
  logic [31:0]         v;
  logic                v_saturated;
  logic [31:0]         scale_result;
  logic                scale_saturated;
  logic                result_real;

  logic [1:0]          contributes;
  logic                sum_load;
  logic signed [39:0]  addend_re [2];
  logic signed [39:0]  addend_im [2];

  // row sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      backward <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      row <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        backward <= 1'b0;
        phase <= '0;
        row <= -10'sd8;
      end else if (busy) begin
        phase <= phase + 3'd1;
        if (phase == LAST_PHASE && !backward && row == 10'sd255) begin
          backward <= 1'b1;
          row <= 10'sd257;
        end else if (phase == LAST_PHASE) begin
          row <= backward ? row - 10'sd1 : row + 10'sd1;
        end
        if (backward && row == -10'sd1 && phase == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign row_real = (row >= 10'sd0) && (row <= 10'sd255);
  assign next_real = (row >= -10'sd1) && (row <= 10'sd254);
  assign previous_real = (row >= 10'sd1) && (row <= 10'sd256);

  // memory ports: forward writes w[i] in phase 1, reads U row i + 1 in phase 3
  // and zs[i + 8] in phase 5; back writes x[i + 1] in phase 1, reads
  // w[i - 2] in phase 5 and U row i - 2 in phase 6
  assign band_read = backward ? (phase == 3'd5 && row >= 10'sd2 && row <= 10'sd257)
                              : (phase == 3'd2 && row >= -10'sd1 && row <= 10'sd254);
  assign bank_write = (phase == 3'd0) && (backward ? (row >= -10'sd1 && row <= 10'sd254) : row_real);
  assign bank_read = (phase == 3'd4) && (backward ? (row >= 10'sd2 && row <= 10'sd257)
                                                  : (row >= -10'sd8 && row <= 10'sd247));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_req <= 1'b0;
      bank_req <= 1'b0;
      bank_we <= 1'b0;
      band_rdata_valid <= 1'b0;
      bank_rdata_valid <= 1'b0;
    end else begin
      band_req <= busy && band_read;
      bank_req <= busy && (bank_write || bank_read);
      bank_we <= busy && bank_write;
      band_rdata_valid <= band_req;
      bank_rdata_valid <= bank_req && !bank_we;
    end
  end

  always_ff @(posedge clk) begin
    band_addr <= backward ? 8'(row - 10'sd2) : 8'(row + 10'sd1);
    if (phase == 3'd0) begin
      bank_addr <= backward ? 8'(row + 10'sd1) : 8'(row);
    end else begin
      bank_addr <= backward ? 8'(row - 10'sd2) : 8'(row + 10'sd8);
    end
  end

  assign band_we = 1'b0;
  assign band_wdata = '0;
  assign bank_wdata = latest;

  // the row registers stop while the engine is idle
  eq_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // U rows, 0 outside the band; back keeps entry 1 and the diagonal of the row in flight
  assign u_load = (!backward && phase == 3'd4) || (backward && phase == 3'd7);

  always_ff @(posedge work_clk) begin
    if (u_load) begin
      y <= band_rdata_valid ? band_rdata[15:0] : '0;
      s <= band_rdata_valid ? band_rdata[18:16] : '0;
    end
    if (backward && phase == 3'd7) begin
      held_u <= u[1];
      held_y <= y;
      held_s <= s;
    end
  end

  // zs entering the forward window, w for the back sum; zs[i + 8] is taken only after
  // row i has added zs[i + 7], which the lane reads in phase 6
  always_ff @(posedge work_clk) begin
    if (!backward && phase == 3'd6) begin
      fresh_z <= bank_rdata_valid ? bank_rdata : '0;
    end
    if (backward && phase == 3'd6) begin
      base_w <= bank_rdata_valid ? bank_rdata : '0;
    end
  end

  // lane operands; the accumulator is read three phases after the issue
  logic [2:0] late_phase;

  assign late_phase = phase - 3'd3;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [7:0][31:0] forward_a;
    logic [7:0][79:0] forward_acc;
    logic [7:0][31:0] backward_a;
    logic [7:0][31:0] backward_b;
    logic [7:0][79:0] backward_acc;
    logic [7:0][2:0]  slot_entry;
    logic [2:0]       entry;

    for (genvar p = 0; p < 8; p++) begin : g_slot
      localparam logic [2:0] ENTRY = schedule(l, p);
      assign slot_entry[p] = ENTRY;
      if (ENTRY == 3'd0) begin : g_idle
        assign forward_a[p] = '0;
        assign forward_acc[p] = '0;
        assign backward_a[p] = '0;
        assign backward_b[p] = '0;
        assign backward_acc[p] = '0;
      end else begin : g_busy
        assign forward_a[p] = u[ENTRY];
        if (ENTRY == 3'd7) begin : g_fresh
          assign forward_acc[p] = {{9{fresh_z[31]}}, fresh_z[31:16], 15'h4000,
                                   {9{fresh_z[15]}}, fresh_z[15:0], 15'h4000};
        end else begin : g_partial
          assign forward_acc[p] = partial[ENTRY];
        end
        if (ENTRY == 3'd1) begin : g_critical
          assign backward_a[p] = held_u;
          assign backward_b[p] = latest;
          assign backward_acc[p] = {sum_im, sum_re};
        end else if (ENTRY == 3'd2) begin : g_base
          assign backward_a[p] = u[ENTRY];
          assign backward_b[p] = latest;
          assign backward_acc[p] = {{9{base_w[31]}}, base_w[31:16], 15'h4000,
                                    {9{base_w[15]}}, base_w[15:0], 15'h4000};
        end else begin : g_product
          assign backward_a[p] = u[ENTRY];
          assign backward_b[p] = x[ENTRY - 3'd1];
          assign backward_acc[p] = '0;
        end
      end
    end

    assign entry = slot_entry[phase];

    always_comb begin
      if (!busy || entry == 3'd0) begin
        lane_valid[l] = 1'b0;
      end else if (!backward) begin
        lane_valid[l] = (row >= -10'sd7) && (row <= 10'sd254);
      end else if (entry == 3'd1) begin
        lane_valid[l] = row_real;
      end else begin
        lane_valid[l] = previous_real;
      end
    end

    assign lane_a[l] = backward ? backward_a[phase] : forward_a[phase];
    assign lane_b[l] = backward ? backward_b[phase] : latest;
    assign lane_acc[l] = backward ? backward_acc[late_phase] : forward_acc[late_phase];
    assign lane_tag[l] = {5'd0, entry};
    assign lane_conj[l] = !backward;
    assign lane_sub[l] = 1'b1;

    assign contributes[l] = lane_out_valid[l] && lane_out_tag[l] >= 8'd2;
    assign addend_re[l] = contributes[l] ? lane_out_acc[l][39:0] : '0;
    assign addend_im[l] = contributes[l] ? lane_out_acc[l][79:40] : '0;
  end

  // the entry 1 update carries the rounding offset, so its result only saturates
  eq_saturate u_saturate_re (
    .value     (lane_out_acc[0][39:15]),
    .result    (lane_rounded[15:0]),
    .saturated (lane_saturated_re)
  );

  eq_saturate u_saturate_im (
    .value     (lane_out_acc[0][79:55]),
    .result    (lane_rounded[31:16]),
    .saturated (lane_saturated_im)
  );

  always_ff @(posedge work_clk) begin
    if (lane_out_valid[0] && lane_out_tag[0] == 8'd1) begin
      v <= lane_rounded;
      v_saturated <= lane_saturated_re | lane_saturated_im;
    end
  end

  // back sum of the six older products, one add a cycle as they leave the lanes
  assign sum_load = (lane_out_valid[0] && lane_out_tag[0] == 8'd2)
                 || (lane_out_valid[1] && lane_out_tag[1] == 8'd2);

  always_ff @(posedge work_clk) begin
    if (backward && (contributes != 2'b00)) begin
      sum_re <= (sum_load ? 40'sd0 : sum_re) + addend_re[0] + addend_re[1];
      sum_im <= (sum_load ? 40'sd0 : sum_im) + addend_im[0] + addend_im[1];
    end
  end

  eq_scale u_scale (
    .clk       (clk),
    .value     (v),
    .y         (backward ? held_y : y),
    .s         (backward ? held_s : s),
    .result    (scale_result),
    .saturated (scale_saturated)
  );

  // results: w[i + 1] forward, x[i] back
  assign result_real = backward ? row_real : next_real;

  assign x_clear = !backward && phase == LAST_PHASE && row == 10'sd255;
  assign x_shift = backward && phase == LAST_PHASE;

  always_ff @(posedge work_clk) begin
    if (x_clear) begin
      latest <= '0;
    end else if (phase == LAST_PHASE) begin
      latest <= result_real ? scale_result : '0;
    end
  end

  // stores, in the Gram builder's window, which is idle while the engine runs: x in row 5,
  // U in row 6 and the forward partial sums in row 7
  function automatic int place(input int age, input int column);
    return (age * (age + 1)) / 2 + column;
  endfunction

  for (genvar e = 1; e <= 7; e++) begin : g_stored
    assign u[e] = stored[place(6, e - 1)][31:0];
    if (e <= 6) begin : g_partial
      assign partial[e] = stored[place(7, e)];
    end
    if (e >= 2 && e <= 6) begin : g_x
      assign x[e] = stored[place(5, e - 2)][31:0];
    end
  end

  always_comb begin
    logic [1:0] hit;

    store_write = '0;
    store_value = '0;

    for (int e = 1; e <= 7; e++) begin
      store_write[place(6, e - 1)] = busy && u_load;
      store_value[place(6, e - 1)] = 80'(band_rdata_valid ? band_rdata[32 * e +: 32] : 32'd0);
    end

    for (int e = 2; e <= 7; e++) begin
      for (int l = 0; l < 2; l++) begin
        hit[l] = lane_out_valid[l] && lane_out_tag[l] == 8'(e);
      end
      store_write[place(7, e - 1)] = busy && !backward && (hit != 2'b00);
      store_value[place(7, e - 1)] = hit[1] ? lane_out_acc[1] : lane_out_acc[0];
    end

    store_write[place(5, 0)] = busy && (x_clear || x_shift);
    store_value[place(5, 0)] = 80'(x_clear ? 32'd0 : latest);
    for (int k = 3; k <= 6; k++) begin
      store_write[place(5, k - 2)] = busy && (x_clear || x_shift);
      store_value[place(5, k - 2)] = 80'(x_clear ? 32'd0 : x[k - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= busy && phase == LAST_PHASE && result_real && (scale_saturated || v_saturated);
    end
  end

endmodule
