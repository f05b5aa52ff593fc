module eq_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  partition_index,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  input  logic        path_valid,
  output logic        path_ready,
  input  logic [63:0] path_data,
  input  logic        path_last,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_last,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  output logic [3:0]  bist_fail,
  input  logic        cfg_clear,
  output logic [15:0] stat_clamps,
  output logic        stat_saturated,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // reset
  logic reset_n;

  eq_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reset_n)
  );

  // input registers
  logic [1:0]  index_q;
  logic        smp_valid_q;
  logic [31:0] smp_data_q;
  logic        smp_last_q;
  logic        path_valid_q;
  logic [50:0] path_data_q;
  logic        path_last_q;
  logic        sym_ready_q;
  logic        bist_enable_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic [1:0]  bist_pattern_q;
  logic        cfg_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      path_valid_q <= 1'b0;
      sym_ready_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      cfg_clear_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      path_valid_q <= path_valid;
      sym_ready_q <= sym_ready;
      bist_enable_q <= bist_enable;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      cfg_clear_q <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= partition_index;
    smp_data_q <= smp_data;
    smp_last_q <= smp_last;
    path_data_q <= path_data[50:0];
    path_last_q <= path_last;
    bist_address_q <= bist_address;
    bist_pattern_q <= bist_pattern;
  end

  // sequencing
  logic       awake;
  logic       sample_ready;
  logic       fill_bank;
  logic [7:0] fill_address;
  logic       list_copy;
  logic       compute_bank;
  logic       setup_start;
  logic       gram_start;
  logic       cholesky_start;
  logic       substitution_start;
  logic       phase_setup;
  logic       phase_gram;
  logic       phase_cholesky;
  logic       phase_substitution;
  logic       output_bank;
  logic       output_start;
  logic [1:0] bank_fill;
  logic [1:0] bank_compute;
  logic [1:0] bank_output;
  logic       scales_done;
  logic       taps_ready;
  logic       gram_done;
  logic       cholesky_done;
  logic       substitution_done;
  logic       output_idle;
  logic       output_done;

  eq_partition_control u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .sample_valid       (smp_valid_q),
    .sample_last        (smp_last_q),
    .symbol_ready       (sym_ready_q),
    .scales_done        (scales_done),
    .taps_ready         (taps_ready),
    .gram_done          (gram_done),
    .cholesky_done      (cholesky_done),
    .substitution_done  (substitution_done),
    .output_idle        (output_idle),
    .output_done        (output_done),
    .awake              (awake),
    .sample_ready       (sample_ready),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .list_copy          (list_copy),
    .compute_bank       (compute_bank),
    .setup_start        (setup_start),
    .gram_start         (gram_start),
    .cholesky_start     (cholesky_start),
    .substitution_start (substitution_start),
    .phase_setup        (phase_setup),
    .phase_gram         (phase_gram),
    .phase_cholesky     (phase_cholesky),
    .phase_substitution (phase_substitution),
    .output_bank        (output_bank),
    .output_start       (output_start),
    .bank_fill          (bank_fill),
    .bank_compute       (bank_compute),
    .bank_output        (bank_output)
  );

  assign smp_ready = sample_ready;
  assign path_ready = awake;

  // path list check
  logic       list_open;
  logic [3:0] list_beat;
  logic       staging_valid;
  logic [3:0] staging_count;
  logic [15:0] staging_s2;
  logic [7:0][50:0] staging_path;
  logic       header_write;
  logic [7:0] path_write;

  assign header_write = path_valid_q && !list_open;

  for (genvar p = 0; p < 8; p++) begin : g_path_write
    assign path_write[p] = path_valid_q && list_open && (list_beat == 4'(p + 1));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_open <= 1'b0;
      list_beat <= '0;
      staging_valid <= 1'b0;
    end else begin
      if (list_copy) begin
        staging_valid <= 1'b0;
      end
      if (path_valid_q) begin
        if (!list_open) begin
          staging_valid <= path_last_q && (path_data_q[19:16] == 4'd0);
          list_open <= !path_last_q;
          list_beat <= 4'd1;
        end else if (path_last_q) begin
          staging_valid <= (list_beat == staging_count) && (staging_count <= 4'd8);
          list_open <= 1'b0;
        end else if (list_beat == 4'd8) begin
          // a list ends at its ninth beat even without tlast
          staging_valid <= 1'b0;
          list_open <= 1'b0;
        end else begin
          list_beat <= list_beat + 4'd1;
        end
      end
    end
  end

  // staging list
  logic header_clk;

  eq_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_write),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    staging_count <= path_data_q[19:16];
    staging_s2 <= path_data_q[15:0];
  end

  for (genvar p = 0; p < 8; p++) begin : g_staging_path
    logic        path_clk;
    logic [50:0] path_value;

    eq_clock_gate u_path_gate (
      .clk         (clk),
      .enable      (path_write[p]),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    always_ff @(posedge path_clk) begin
      path_value <= path_data_q;
    end

    assign staging_path[p] = path_value;
  end

  // one list per sample bank, no paths and the largest noise when staging is not valid
  logic [1:0][3:0]        bank_count;
  logic [1:0][15:0]       bank_s2;
  logic [1:0][7:0][50:0]  bank_path;

  for (genvar j = 0; j < 2; j++) begin : g_bank_list
    logic             list_clk;
    logic [3:0]       count_value;
    logic [15:0]      s2_value;
    logic [7:0][50:0] path_value;

    eq_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (list_copy && (fill_bank == j)),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      count_value <= staging_valid ? staging_count : 4'd0;
      s2_value <= staging_valid ? staging_s2 : 16'hffff;
      path_value <= staging_path;
    end

    assign bank_count[j] = count_value;
    assign bank_s2[j] = s2_value;
    assign bank_path[j] = path_value;
  end

  // list of the bank being solved
  logic [3:0]       list_count;
  logic [15:0]      list_s2;
  logic [7:0][31:0] list_gain;
  logic [7:0][15:0] list_step;
  logic [7:0][2:0]  list_delay;

  assign list_count = bank_count[compute_bank];
  assign list_s2 = bank_s2[compute_bank];

  for (genvar p = 0; p < 8; p++) begin : g_list_fields
    assign list_gain[p] = bank_path[compute_bank][p][31:0];
    assign list_step[p] = bank_path[compute_bank][p][47:32];
    assign list_delay[p] = bank_path[compute_bank][p][50:48];
  end

  // frame scales
  logic [3:0]  scale_gain;
  logic [3:0]  scale_band;
  logic [4:0]  scale_z;
  logic [37:0] s2_term;
  logic [1:0][2:0] bank_scale_gain;

  eq_frame_scales u_frame_scales (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (setup_start),
    .list_count (list_count),
    .list_s2    (list_s2),
    .list_gain  (list_gain),
    .list_delay (list_delay),
    .done       (scales_done),
    .scale_gain (scale_gain),
    .scale_band (scale_band),
    .scale_z    (scale_z),
    .s2_term    (s2_term)
  );

  // the output stage needs max(sg, 0) only
  always_ff @(posedge clk) begin
    if (scales_done) begin
      bank_scale_gain[compute_bank] <= scale_gain[3] ? 3'd0 : scale_gain[2:0];
    end
  end

  // lane bank
  logic [1:0]       lane_valid;
  logic [1:0][31:0] lane_a;
  logic [1:0][31:0] lane_b;
  logic [1:0]       lane_conj;
  logic [1:0]       lane_sub;
  logic [1:0][79:0] lane_acc;
  logic [1:0][7:0]  lane_tag;
  logic [1:0]       lane_out_valid;
  logic [1:0][79:0] lane_out_acc;
  logic [1:0][7:0]  lane_out_tag;

  eq_lane_bank #(
    .LANES     (2),
    .TAG_WIDTH (8)
  ) u_lane_bank (
    .clk       (clk),
    .in_valid  (lane_valid),
    .in_a      (lane_a),
    .in_b      (lane_b),
    .in_conj   (lane_conj),
    .in_sub    (lane_sub),
    .in_acc    (lane_acc),
    .in_tag    (lane_tag),
    .out_valid (lane_out_valid),
    .out_acc   (lane_out_acc),
    .out_tag   (lane_out_tag)
  );

  // taps
  logic [4:0]       slot_cycle;
  logic             slot_taps;
  logic             slot_end;
  logic             tap_request_valid;
  logic [31:0]      tap_request_a;
  logic [31:0]      tap_request_b;
  logic [7:0]       tap_request_tag;
  logic [7:0][31:0] taps;
  logic             taps_saturated;

  eq_tap_generator u_tap_generator (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (phase_setup | phase_gram),
    .start           (setup_start),
    .partition_index (index_q),
    .list_count      (list_count),
    .list_gain       (list_gain),
    .list_step       (list_step),
    .list_delay      (list_delay),
    .scale_gain      (scale_gain),
    .ready           (taps_ready),
    .slot_cycle      (slot_cycle),
    .slot_taps       (slot_taps),
    .slot_end        (slot_end),
    .request_valid   (tap_request_valid),
    .request_a       (tap_request_a),
    .request_b       (tap_request_b),
    .request_tag     (tap_request_tag),
    .result_valid    (lane_out_valid[0] & phase_gram),
    .result_acc      (lane_out_acc[0]),
    .result_tag      (lane_out_tag[0]),
    .taps            (taps),
    .saturated       (taps_saturated)
  );

  // gram and matched filter
  logic             gram_bank_req;
  logic             gram_bank_we;
  logic [7:0]       gram_bank_addr;
  logic [31:0]      gram_bank_wdata;
  logic             gram_band_req;
  logic             gram_band_we;
  logic [7:0]       gram_band_addr;
  logic [255:0]     gram_band_wdata;
  logic [1:0]       gram_lane_valid;
  logic [1:0][31:0] gram_lane_a;
  logic [1:0][31:0] gram_lane_b;
  logic [1:0]       gram_lane_conj;
  logic [1:0]       gram_lane_sub;
  logic [1:0][79:0] gram_lane_acc;
  logic [1:0][7:0]  gram_lane_tag;
  logic             gram_saturated;
  logic [31:0]      compute_bank_rdata;
  logic [255:0]     band_rdata;
  logic [43:0]       store_write;
  logic [43:0][79:0] store_value;
  logic [43:0][79:0] window;

  eq_gram u_gram (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (gram_start),
    .done           (gram_done),
    .s2_term        (s2_term),
    .scale_band     (scale_band),
    .scale_z        (scale_z),
    .taps           (taps),
    .slot_cycle     (slot_cycle),
    .slot_taps      (slot_taps),
    .slot_end       (slot_end),
    .bank_req       (gram_bank_req),
    .bank_we        (gram_bank_we),
    .bank_addr      (gram_bank_addr),
    .bank_wdata     (gram_bank_wdata),
    .bank_rdata     (compute_bank_rdata),
    .band_req       (gram_band_req),
    .band_we        (gram_band_we),
    .band_addr      (gram_band_addr),
    .band_wdata     (gram_band_wdata),
    .lane_valid     (gram_lane_valid),
    .lane_a         (gram_lane_a),
    .lane_b         (gram_lane_b),
    .lane_conj      (gram_lane_conj),
    .lane_sub       (gram_lane_sub),
    .lane_acc       (gram_lane_acc),
    .lane_tag       (gram_lane_tag),
    .lane_out_valid (lane_out_valid),
    .lane_out_acc   (lane_out_acc),
    .lane_out_tag   (lane_out_tag),
    .store_write    (store_write),
    .store_value    (store_value),
    .window         (window),
    .saturated      (gram_saturated)
  );

  // factor, with its stores in the Gram builder's window
  logic             cholesky_band_req;
  logic             cholesky_band_we;
  logic [7:0]       cholesky_band_addr;
  logic [255:0]     cholesky_band_wdata;
  logic [1:0]       cholesky_lane_valid;
  logic [1:0][31:0] cholesky_lane_a;
  logic [1:0][31:0] cholesky_lane_b;
  logic [1:0]       cholesky_lane_conj;
  logic [1:0]       cholesky_lane_sub;
  logic [1:0][79:0] cholesky_lane_acc;
  logic [1:0][7:0]  cholesky_lane_tag;
  logic             cholesky_clamp;
  logic             cholesky_saturated;
  logic [43:0]       cholesky_store_write;
  logic [43:0][79:0] cholesky_store_value;

  eq_cholesky u_cholesky (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (cholesky_start),
    .done           (cholesky_done),
    .band_req       (cholesky_band_req),
    .band_we        (cholesky_band_we),
    .band_addr      (cholesky_band_addr),
    .band_wdata     (cholesky_band_wdata),
    .band_rdata     (band_rdata),
    .lane_valid     (cholesky_lane_valid),
    .lane_a         (cholesky_lane_a),
    .lane_b         (cholesky_lane_b),
    .lane_conj      (cholesky_lane_conj),
    .lane_sub       (cholesky_lane_sub),
    .lane_acc       (cholesky_lane_acc),
    .lane_tag       (cholesky_lane_tag),
    .lane_out_valid (lane_out_valid),
    .lane_out_acc   (lane_out_acc),
    .lane_out_tag   (lane_out_tag),
    .store_write    (cholesky_store_write),
    .store_value    (cholesky_store_value),
    .stored         (window),
    .clamp          (cholesky_clamp),
    .saturated      (cholesky_saturated)
  );

  // substitution, with its stores in the Gram builder's window
  logic             substitution_bank_req;
  logic             substitution_bank_we;
  logic [7:0]       substitution_bank_addr;
  logic [31:0]      substitution_bank_wdata;
  logic             substitution_band_req;
  logic             substitution_band_we;
  logic [7:0]       substitution_band_addr;
  logic [255:0]     substitution_band_wdata;
  logic [1:0]       substitution_lane_valid;
  logic [1:0][31:0] substitution_lane_a;
  logic [1:0][31:0] substitution_lane_b;
  logic [1:0]       substitution_lane_conj;
  logic [1:0]       substitution_lane_sub;
  logic [1:0][79:0] substitution_lane_acc;
  logic [1:0][7:0]  substitution_lane_tag;
  logic             substitution_saturated;
  logic [43:0]       substitution_store_write;
  logic [43:0][79:0] substitution_store_value;

  eq_substitution u_substitution (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (substitution_start),
    .done           (substitution_done),
    .band_req       (substitution_band_req),
    .band_we        (substitution_band_we),
    .band_addr      (substitution_band_addr),
    .band_wdata     (substitution_band_wdata),
    .band_rdata     (band_rdata),
    .bank_req       (substitution_bank_req),
    .bank_we        (substitution_bank_we),
    .bank_addr      (substitution_bank_addr),
    .bank_wdata     (substitution_bank_wdata),
    .bank_rdata     (compute_bank_rdata),
    .lane_valid     (substitution_lane_valid),
    .lane_a         (substitution_lane_a),
    .lane_b         (substitution_lane_b),
    .lane_conj      (substitution_lane_conj),
    .lane_sub       (substitution_lane_sub),
    .lane_acc       (substitution_lane_acc),
    .lane_tag       (substitution_lane_tag),
    .lane_out_valid (lane_out_valid),
    .lane_out_acc   (lane_out_acc),
    .lane_out_tag   (lane_out_tag),
    .store_write    (substitution_store_write),
    .store_value    (substitution_store_value),
    .stored         (window),
    .saturated      (substitution_saturated)
  );

  // each engine stores only while it is busy, and never both at once
  assign store_write = cholesky_store_write | substitution_store_write;
  assign store_value = phase_substitution ? substitution_store_value : cholesky_store_value;

  // lane inputs by phase
  always_comb begin
    lane_valid = '0;
    lane_a = gram_lane_a;
    lane_b = gram_lane_b;
    lane_conj = gram_lane_conj;
    lane_sub = gram_lane_sub;
    lane_tag = gram_lane_tag;
    if (phase_gram) begin
      lane_valid = gram_lane_valid;
      if (tap_request_valid) begin
        lane_valid[0] = 1'b1;
        lane_a[0] = tap_request_a;
        lane_b[0] = tap_request_b;
        lane_conj[0] = 1'b0;
        lane_sub[0] = 1'b0;
        lane_tag[0] = tap_request_tag;
      end
    end else if (phase_cholesky) begin
      lane_valid = cholesky_lane_valid;
      lane_a = cholesky_lane_a;
      lane_b = cholesky_lane_b;
      lane_conj = cholesky_lane_conj;
      lane_sub = cholesky_lane_sub;
      lane_tag = cholesky_lane_tag;
    end else if (phase_substitution) begin
      lane_valid = substitution_lane_valid;
      lane_a = substitution_lane_a;
      lane_b = substitution_lane_b;
      lane_conj = substitution_lane_conj;
      lane_sub = substitution_lane_sub;
      lane_tag = substitution_lane_tag;
    end
  end

  // accumulator operands, three cycles behind the issue. A tap request takes lane 0 in a Gram
  // cycle without an operation, so the Gram's operand for it is 0.
  always_comb begin
    lane_acc = gram_lane_acc;
    if (phase_cholesky) begin
      lane_acc = cholesky_lane_acc;
    end else if (phase_substitution) begin
      lane_acc = substitution_lane_acc;
    end
  end

  // band port by phase
  logic         band_req;
  logic         band_we;
  logic [7:0]   band_addr;
  logic [255:0] band_wdata;

  always_comb begin
    band_req = 1'b0;
    band_we = gram_band_we;
    band_addr = gram_band_addr;
    band_wdata = gram_band_wdata;
    if (phase_gram) begin
      band_req = gram_band_req;
    end else if (phase_cholesky) begin
      band_req = cholesky_band_req;
      band_we = cholesky_band_we;
      band_addr = cholesky_band_addr;
      band_wdata = cholesky_band_wdata;
    end else if (phase_substitution) begin
      band_req = substitution_band_req;
      band_we = substitution_band_we;
      band_addr = substitution_band_addr;
      band_wdata = substitution_band_wdata;
    end
  end

  // band rows, entries 0 to 3 low and 4 to 7 high
  logic [3:0] memory_fail;

  eq_sram_256x128 u_band_low (
    .clk          (clk),
    .req          (band_req),
    .we           (band_we),
    .addr         (band_addr),
    .wdata        (band_wdata[127:0]),
    .rdata        (band_rdata[127:0]),
    .test_enable  (scan_en),
    .bist_enable  (bist_enable_q),
    .bist_read    (bist_read_q),
    .bist_write   (bist_write_q),
    .bist_address (bist_address_q),
    .bist_pattern (bist_pattern_q),
    .bist_fail    (memory_fail[2])
  );

  eq_sram_256x128 u_band_high (
    .clk          (clk),
    .req          (band_req),
    .we           (band_we),
    .addr         (band_addr),
    .wdata        (band_wdata[255:128]),
    .rdata        (band_rdata[255:128]),
    .test_enable  (scan_en),
    .bist_enable  (bist_enable_q),
    .bist_read    (bist_read_q),
    .bist_write   (bist_write_q),
    .bist_address (bist_address_q),
    .bist_pattern (bist_pattern_q),
    .bist_fail    (memory_fail[3])
  );

  // output stage
  logic        output_req;
  logic [7:0]  output_addr;
  logic [31:0] output_rdata;
  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic        symbol_last;
  logic        output_saturated;

  eq_output_stage u_output_stage (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (output_start),
    .scale_gain   (bank_scale_gain[output_bank]),
    .idle         (output_idle),
    .done         (output_done),
    .bank_req     (output_req),
    .bank_addr    (output_addr),
    .bank_rdata   (output_rdata),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .symbol_last  (symbol_last),
    .saturated    (output_saturated)
  );

  // sample banks, each owned by fill, solve or output by its state
  logic [1:0][31:0] bank_rdata;

  for (genvar j = 0; j < 2; j++) begin : g_sample_bank
    logic        req;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    always_comb begin
      req = 1'b0;
      we = 1'b1;
      addr = fill_address;
      wdata = smp_data_q;
      if (bank_fill[j]) begin
        req = smp_valid_q;
      end else if (bank_compute[j]) begin
        if (phase_substitution) begin
          req = substitution_bank_req;
          we = substitution_bank_we;
          addr = substitution_bank_addr;
          wdata = substitution_bank_wdata;
        end else begin
          req = gram_bank_req & phase_gram;
          we = gram_bank_we;
          addr = gram_bank_addr;
          wdata = gram_bank_wdata;
        end
      end else if (bank_output[j]) begin
        req = output_req;
        we = 1'b0;
        addr = output_addr;
      end
    end

    eq_sram_256x32 u_sample_bank (
      .clk          (clk),
      .req          (req),
      .we           (we),
      .addr         (addr),
      .wdata        (wdata),
      .rdata        (bank_rdata[j]),
      .test_enable  (scan_en),
      .bist_enable  (bist_enable_q),
      .bist_read    (bist_read_q),
      .bist_write   (bist_write_q),
      .bist_address (bist_address_q),
      .bist_pattern (bist_pattern_q),
      .bist_fail    (memory_fail[j])
    );
  end

  assign compute_bank_rdata = bank_rdata[compute_bank];
  assign output_rdata = bank_rdata[output_bank];

  // status
  logic any_saturated;

  assign any_saturated = taps_saturated | gram_saturated | cholesky_saturated | substitution_saturated | output_saturated;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_clamps <= '0;
      stat_saturated <= 1'b0;
    end else if (cfg_clear_q) begin
      // an event in the clear cycle counts after the clear
      stat_clamps <= {15'd0, cholesky_clamp};
      stat_saturated <= any_saturated;
    end else begin
      if (cholesky_clamp && (stat_clamps != 16'hffff)) begin
        stat_clamps <= stat_clamps + 16'd1;
      end
      if (any_saturated) begin
        stat_saturated <= 1'b1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      bist_fail <= '0;
    end else begin
      sym_valid <= symbol_valid;
      sym_last <= symbol_last;
      bist_fail <= memory_fail;
    end
  end

  always_ff @(posedge clk) begin
    sym_data <= symbol_data;
  end

  assign scan_out = '0;

endmodule
