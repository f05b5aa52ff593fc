module eq_tap_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             start,
  input  logic [1:0]       partition_index,
  input  logic [3:0]       list_count,
  input  logic [7:0][31:0] list_gain,
  input  logic [7:0][15:0] list_step,
  input  logic [7:0][2:0]  list_delay,
  input  logic [3:0]       scale_gain,
  output logic             ready,
  input  logic [4:0]       slot_cycle,
  input  logic             slot_taps,
  input  logic             slot_end,
  output logic             request_valid,
  output logic [31:0]      request_a,
  output logic [31:0]      request_b,
  output logic [7:0]       request_tag,
  input  logic             result_valid,
  input  logic [79:0]      result_acc,
  input  logic [7:0]       result_tag,
  output logic [7:0][31:0] taps,
  output logic             saturated
);

  logic gated_clk;

  eq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // path order by delay, one rank a cycle
  logic       sorting;
  logic [2:0] sort_path;
  logic [3:0] sort_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorting <= 1'b0;
      sort_path <= '0;
      ready <= 1'b0;
    end else if (start) begin
      sorting <= 1'b1;
      sort_path <= '0;
      ready <= 1'b0;
    end else if (sorting) begin
      sorting <= sort_path != 3'd7;
      sort_path <= sort_path + 3'd1;
      ready <= sort_path == 3'd7;
    end
  end

  always_comb begin
    sort_rank = '0;
    for (int q = 0; q < 8; q++) begin
      if (q < 32'(list_count)) begin
        if ((list_delay[q] < list_delay[sort_path]) || ((list_delay[q] == list_delay[sort_path]) && (q < 32'(sort_path)))) begin
          sort_rank = sort_rank + 4'd1;
        end
      end
    end
  end

  logic [7:0][2:0] order_path;
  logic [7:0][2:0] order_delay;

  always_ff @(posedge gated_clk) begin
    if (sorting && ({1'b0, sort_path} < list_count)) begin
      order_path[sort_rank[2:0]] <= sort_path;
      order_delay[sort_rank[2:0]] <= list_delay[sort_path];
    end
  end

  // path select
  logic [2:0] position;
  logic       select_valid;
  logic [2:0] select_path;
  logic [2:0] select_delay;
  logic       select_first;
  logic       select_last;

  assign position = slot_cycle[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= slot_taps && (slot_cycle < 5'd8) && ({1'b0, position} < list_count);
    end
  end

  always_ff @(posedge clk) begin
    select_path <= order_path[position];
    select_delay <= order_delay[position];
    select_first <= (position == 3'd0) || (order_delay[position] != order_delay[position - 3'd1]);
    select_last <= ({1'b0, position} == list_count - 4'd1) || (order_delay[position] != order_delay[position + 3'd1]);
  end

  // phase accumulators, advanced once a sample
  logic [7:0][15:0] phase;
  logic [15:0]      select_phase;

  assign select_phase = phase[select_path];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int p = 0; p < 8; p++) begin
        phase[p] <= {8'(list_step[p][7:0] * partition_index), 8'b0};
      end
    end else if (select_valid) begin
      phase[select_path] <= select_phase + list_step[select_path];
    end
  end

  // table indices
  logic       index_valid;
  logic [2:0] index_path;
  logic [2:0] index_delay;
  logic       index_first;
  logic       index_last;
  logic [1:0] index_quadrant;
  logic [8:0] index_sine;
  logic [8:0] index_cosine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_path <= select_path;
    index_delay <= select_delay;
    index_first <= select_first;
    index_last <= select_last;
    index_quadrant <= select_phase[15:14];
    index_sine <= {1'b0, select_phase[13:6]};
    index_cosine <= 9'd256 - {1'b0, select_phase[13:6]};
  end

  // quarter-wave lookups
  logic [14:0] sine_value;
  logic [14:0] cosine_value;

  eq_phasor_table u_sine_table (
    .index (index_sine),
    .value (sine_value)
  );

  eq_phasor_table u_cosine_table (
    .index (index_cosine),
    .value (cosine_value)
  );

  logic        table_valid;
  logic [2:0]  table_path;
  logic [2:0]  table_delay;
  logic        table_first;
  logic        table_last;
  logic [1:0]  table_quadrant;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_path <= index_path;
    table_delay <= index_delay;
    table_first <= index_first;
    table_last <= index_last;
    table_quadrant <= index_quadrant;
    table_sine <= sine_value;
    table_cosine <= cosine_value;
  end

  // phasor by quadrant, then the lane request
  logic [15:0] sine;
  logic [15:0] cosine;
  logic [15:0] phasor_re;
  logic [15:0] phasor_im;

  assign sine = {1'b0, table_sine};
  assign cosine = {1'b0, table_cosine};

  always_comb begin
    case (table_quadrant)
      2'd0: begin
        phasor_re = cosine;
        phasor_im = sine;
      end
      2'd1: begin
        phasor_re = -sine;
        phasor_im = cosine;
      end
      2'd2: begin
        phasor_re = -cosine;
        phasor_im = -sine;
      end
      default: begin
        phasor_re = sine;
        phasor_im = -cosine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_a <= list_gain[table_path];
    request_b <= {phasor_im, phasor_re};
    request_tag <= {2'b10, 1'b0, table_last, table_first, table_delay};
  end

  // per-delay sums
  logic        result_tap;
  logic [35:0] sum_re;
  logic [35:0] sum_im;
  logic [35:0] running_re;
  logic [35:0] running_im;

  assign result_tap = result_valid && (result_tag[7:6] == 2'b10);
  assign sum_re = (result_tag[3] ? 36'd0 : running_re) + result_acc[35:0];
  assign sum_im = (result_tag[3] ? 36'd0 : running_im) + result_acc[75:40];

  logic        final_valid;
  logic [2:0]  final_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= result_tap & result_tag[4];
    end
  end

  // the running sum holds the delay's last sum in the cycle of final_valid
  always_ff @(posedge gated_clk) begin
    if (result_tap) begin
      running_re <= sum_re;
      running_im <= sum_im;
      final_delay <= result_tag[2:0];
    end
  end

  // rnd(v, 15 + sg) is rnd(v * 2^-sg, 15), exact for the negative sg too
  logic [4:0]  gain_bias;
  logic [39:0] scaled_re;
  logic [39:0] scaled_im;
  logic [24:0] rounded_re;
  logic [24:0] rounded_im;
  logic [15:0] tap_re;
  logic [15:0] tap_im;
  logic        clip_re;
  logic        clip_im;

  assign gain_bias = 5'(signed'(scale_gain)) + 5'd4;
  assign scaled_re = $signed({running_re, 4'b0}) >>> gain_bias;
  assign scaled_im = $signed({running_im, 4'b0}) >>> gain_bias;
  assign rounded_re = 25'((scaled_re + 40'd16384) >> 15);
  assign rounded_im = 25'((scaled_im + 40'd16384) >> 15);

  always_comb begin
    clip_re = rounded_re[24:15] != {10{rounded_re[15]}};
    clip_im = rounded_im[24:15] != {10{rounded_im[15]}};
    tap_re = clip_re ? {rounded_re[24], {15{~rounded_re[24]}}} : rounded_re[15:0];
    tap_im = clip_im ? {rounded_im[24], {15{~rounded_im[24]}}} : rounded_im[15:0];
  end

  // taps of the next sample, handed over at the slot end
  logic [7:0][31:0] taps_next;

  always_ff @(posedge gated_clk) begin
    if (start || slot_end) begin
      taps_next <= '0;
    end else if (final_valid) begin
      taps_next[final_delay] <= {tap_im, tap_re};
    end
  end

  // the taps change once a slot, at its end
  logic taps_load;

  assign taps_load = enable & slot_end;

  logic taps_clk;

  eq_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= taps_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= final_valid & (clip_re | clip_im);
    end
  end

endmodule
