`timescale 1ns/1ps

module eq_top_tb;

  localparam int FRAME = 1024;
  localparam int MAX_FRAMES = 16;
  localparam int BEAT_SLOTS = 32;
  localparam int INFO_WORDS = 16;
  localparam int HOLD_PAUSE = 600;
  localparam int FRAME_CYCLES_LIMIT = 25600;
  localparam int MAX_REPORTED = 40;
  localparam int LIST_END_CYCLES = 1024;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_FRAMES = 8'h04;
  localparam logic [7:0] REG_FRAMING = 8'h06;
  localparam logic [7:0] REG_MISSING = 8'h07;
  localparam logic [7:0] REG_REPLACED = 8'h08;
  localparam logic [7:0] REG_MALFORMED = 8'h09;
  localparam logic [7:0] REG_CLAMPS = 8'h0A;
  localparam int SNAPSHOT_REGS = 15;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h2EA07001;
  localparam int STATUS_BITS = 182;

  localparam int TLR = 0, RTI = 1, SELECT_DR = 2, CAPTURE_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5,
                 PAUSE_DR = 6, EXIT2_DR = 7, UPDATE_DR = 8, SELECT_IR = 9, CAPTURE_IR = 10,
                 SHIFT_IR = 11, EXIT1_IR = 12, PAUSE_IR = 13, EXIT2_IR = 14, UPDATE_IR = 15;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_smp_tdata = '0;
  logic s_axis_smp_tvalid = 1'b0;
  logic s_axis_smp_tlast = 1'b0;
  wire s_axis_smp_tready;
  logic [63:0] s_axis_path_tdata = '0;
  logic s_axis_path_tvalid = 1'b0;
  logic s_axis_path_tlast = 1'b0;
  wire s_axis_path_tready;
  wire [31:0] m_axis_sym_tdata;
  wire m_axis_sym_tvalid;
  wire m_axis_sym_tlast;
  logic m_axis_sym_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  eq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_smp_tdata   (s_axis_smp_tdata),
    .s_axis_smp_tvalid  (s_axis_smp_tvalid),
    .s_axis_smp_tready  (s_axis_smp_tready),
    .s_axis_smp_tlast   (s_axis_smp_tlast),
    .s_axis_path_tdata  (s_axis_path_tdata),
    .s_axis_path_tvalid (s_axis_path_tvalid),
    .s_axis_path_tready (s_axis_path_tready),
    .s_axis_path_tlast  (s_axis_path_tlast),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (m_axis_sym_tvalid),
    .m_axis_sym_tready  (m_axis_sym_tready),
    .m_axis_sym_tlast   (m_axis_sym_tlast),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_tdo_en        (jtag_tdo_en),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // stream-port checker, on the nets that drive and read the ports of dut
  eq_stream_checker u_stream_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_tvalid     (s_axis_smp_tvalid),
    .smp_tready     (s_axis_smp_tready),
    .smp_tlast      (s_axis_smp_tlast),
    .path_tvalid    (s_axis_path_tvalid),
    .path_tready    (s_axis_path_tready),
    .path_tlast     (s_axis_path_tlast),
    .sym_tdata      (m_axis_sym_tdata),
    .sym_tvalid     (m_axis_sym_tvalid),
    .sym_tready     (m_axis_sym_tready),
    .sym_tlast      (m_axis_sym_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.25;
  int errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock is offset so that its edges never meet those of clk
  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // reporting
  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors > 200) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // case data
  logic [31:0] samples_mem [0:MAX_FRAMES*FRAME-1];
  logic [31:0] symbols_mem [0:MAX_FRAMES*FRAME-1];
  logic [64:0] beats_mem [0:MAX_FRAMES*BEAT_SLOTS-1];
  logic [31:0] info_mem [0:MAX_FRAMES*INFO_WORDS-1];

  task automatic load_case(string name);
    $readmemh({"tests/cases/", name, "_samples.hex"}, samples_mem);
    $readmemh({"tests/cases/", name, "_symbols.hex"}, symbols_mem);
    $readmemh({"tests/cases/", name, "_beats.hex"}, beats_mem);
    $readmemh({"tests/cases/", name, "_info.hex"}, info_mem);
  endtask

  function automatic int info(int frame, int field);
    return int'(info_mem[frame*INFO_WORDS + field]);
  endfunction

  // cycle count and reset tracking
  longint cycle = 0;
  bit checks_on = 1'b0;
  int since_release = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      since_release <= 0;
    end else if (since_release < 1000) begin
      since_release <= since_release + 1;
    end
  end

  always @(posedge clk) begin
    if (checks_on) begin
      assert (!$isunknown({m_axis_sym_tvalid, s_axis_smp_tready, s_axis_path_tready}))
      else fail($sformatf("handshake output unknown: sym tvalid %b, smp tready %b, path tready %b",
                          m_axis_sym_tvalid, s_axis_smp_tready, s_axis_path_tready));
      if (m_axis_sym_tvalid === 1'b1) begin
        assert (!$isunknown({m_axis_sym_tdata, m_axis_sym_tlast}))
        else fail("symbol data unknown while valid");
      end
      if (!rst_n || since_release < 8) begin
        assert (s_axis_smp_tready !== 1'b1 && s_axis_path_tready !== 1'b1 && m_axis_sym_tvalid !== 1'b1)
        else fail($sformatf("ready or valid high in reset or %0d cycles after it", since_release + 1));
      end
    end
  end

  // ready and valid fall with rst_n, before any clock edge
  always @(negedge rst_n) begin
    #(period_ns / 8.0);
    if (checks_on && !rst_n && (s_axis_smp_tready !== 1'b0 || s_axis_path_tready !== 1'b0 || m_axis_sym_tvalid !== 1'b0))
      fail($sformatf("rst_n low without a clock edge: smp tready %b, path tready %b, sym tvalid %b",
                     s_axis_smp_tready, s_axis_path_tready, m_axis_sym_tvalid));
  end

  // symbol stream stability
  bit sym_stalled = 1'b0;
  logic [31:0] sym_stalled_data;
  logic sym_stalled_last;

  always @(posedge clk) begin
    if (checks_on && rst_n && sym_stalled) begin
      assert (m_axis_sym_tvalid === 1'b1 && m_axis_sym_tdata === sym_stalled_data
              && m_axis_sym_tlast === sym_stalled_last)
      else fail("symbol beat changed or withdrawn while stalled");
    end
    sym_stalled <= rst_n && m_axis_sym_tvalid === 1'b1 && !m_axis_sym_tready;
    sym_stalled_data <= m_axis_sym_tdata;
    sym_stalled_last <= m_axis_sym_tlast;
  end

  // symbol sink
  int ready_pct = 100;

  // inputs change on the falling edge, away from the sampling edge, to avoid a race with the design
  always @(negedge clk) begin
    m_axis_sym_tready = ready_pct >= 100 || $urandom_range(99) < ready_pct;
  end

  // expected frames in acceptance order
  int expected_frames [$];
  int symbol_index = 0;
  int frames_out = 0;
  longint last_symbol_cycles [$];
  int first_symbol_frame = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_frames.delete();
      symbol_index = 0;
    end else if (checks_on && m_axis_sym_tvalid === 1'b1 && m_axis_sym_tready) begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("symbol %08h with no frame outstanding", m_axis_sym_tdata));
      end else begin
        int frame;
        logic [31:0] want;
        frame = expected_frames[0];
        want = symbols_mem[frame*FRAME + symbol_index];
        if (m_axis_sym_tdata !== want) begin
          fail($sformatf("frame %0d (case frame %0d) symbol %0d: expected %08h, seen %08h",
                         frames_out, frame, symbol_index, want, m_axis_sym_tdata));
        end
        if (m_axis_sym_tlast !== (symbol_index == FRAME - 1)) begin
          fail($sformatf("frame %0d symbol %0d: tlast %b", frames_out, symbol_index, m_axis_sym_tlast));
        end
        symbol_index++;
        if (symbol_index == FRAME) begin
          symbol_index = 0;
          void'(expected_frames.pop_front());
          frames_out++;
          last_symbol_cycles.push_back(cycle);
        end
      end
    end
  end

  // frame position by the interface's rule: an early tlast ends the frame and the rest is filled
  // while tready is low, and a sample 1023 without tlast discards the port up to the next tlast
  int frame_position = 0;
  bit discarding = 1'b0;
  longint fill_end_cycle = 0;
  longint window_cycle = 0;
  int fill_from = -1;
  longint early_tlast_cycle = 0;

  function automatic bit tlast_early();
    return s_axis_smp_tvalid && s_axis_smp_tready === 1'b1 && s_axis_smp_tlast && !discarding
           && frame_position < FRAME - 1;
  endfunction

  // one filled sample a cycle at most, so ready and the window wait at least that long
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_position <= 0;
      discarding <= 1'b0;
      fill_end_cycle <= 0;
      window_cycle <= 0;
      fill_from <= -1;
    end else if (checks_on) begin
      if (s_axis_smp_tready === 1'b1 && cycle < fill_end_cycle) begin
        fail($sformatf("sample tready high %0d cycles before the fill can end", fill_end_cycle - cycle));
      end
      if (s_axis_smp_tvalid && s_axis_smp_tready === 1'b1) begin
        if (discarding) begin
          discarding <= !s_axis_smp_tlast;
        end else if (tlast_early()) begin
          fill_from <= frame_position;
          early_tlast_cycle <= cycle;
          frame_position <= 0;
          fill_end_cycle <= cycle + FRAME - frame_position;
          if (frame_position < 768) window_cycle <= cycle + 769 - frame_position;
        end else if (frame_position == FRAME - 1) begin
          frame_position <= 0;
          discarding <= !s_axis_smp_tlast;
        end else begin
          frame_position <= frame_position + 1;
        end
        if (fill_from >= 0 && !discarding) begin
          $display("tlast on sample %0d, next sample %0d cycles later", fill_from, cycle - early_tlast_cycle);
          fill_from <= -1;
        end
      end
    end
  end

  // acceptance, window and list progress
  int samples_accepted = 0;
  int sample_cycles_base = 0;
  longint sample_cycles [0:2047];
  bit window_open = 1'b1;
  bit list_in_progress = 1'b0;
  int list_beats = 0;
  int list_wait = 0;
  int since_tlast = 3;
  bit expect_disabled = 1'b0;
  int beats_accepted = 0;
  int first_transfer = 0;
  longint first_transfer_time = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      samples_accepted <= 0;
      window_open <= 1'b1;
      list_in_progress <= 1'b0;
      list_beats <= 0;
      list_wait <= 0;
      since_tlast <= 3;
      first_transfer <= 0;
    end else if (checks_on) begin
      bit path_beat;
      bit sample_zero;
      path_beat = s_axis_path_tvalid && s_axis_path_tready === 1'b1;
      sample_zero = s_axis_smp_tvalid && s_axis_smp_tready === 1'b1 && frame_position == 0 && !discarding;
      if (first_transfer == 0 && (path_beat || (s_axis_smp_tvalid && s_axis_smp_tready === 1'b1))) begin
        first_transfer <= since_release + 1;
        first_transfer_time <= longint'($realtime * 1000.0);
      end
      if (s_axis_path_tready === 1'b1 && (!window_open || cycle < window_cycle)) begin
        fail($sformatf("path tready high outside the window (sample count %0d)", samples_accepted));
      end
      if (s_axis_smp_tready === 1'b1 && frame_position == 0 && !discarding && list_in_progress) begin
        fail("sample 0 of a frame offered ready while a path list is partly received");
      end
      if (sample_zero && path_beat) fail("sample 0 accepted in the same cycle as a path beat");
      if (sample_zero && since_tlast < 2) fail($sformatf("sample 0 accepted %0d cycles after a path tlast", since_tlast + 1));
      if (expect_disabled && (s_axis_smp_tready === 1'b1 || s_axis_path_tready === 1'b1)) begin
        fail("ready high while CONTROL.ENABLE is 0 or MBIST is selected");
      end
      if (expect_disabled && m_axis_sym_tvalid === 1'b1) fail("symbol valid while MBIST is selected");
      since_tlast <= (path_beat && s_axis_path_tlast) ? 0 : (since_tlast < 3 ? since_tlast + 1 : 3);

      // a list ends at its tlast or at its ninth beat
      if (path_beat) begin
        beats_accepted <= beats_accepted + 1;
        list_in_progress <= !s_axis_path_tlast && list_beats < 8;
        list_beats <= (s_axis_path_tlast || list_beats == 8) ? 0 : list_beats + 1;
      end

      // or at the 1,024th slot cycle of sample 0 with sample 0 offered since a beat was offered;
      // a fill may run past fill_end_cycle, so this can end the list early, which only eases the checks
      if (!list_in_progress || s_axis_path_tvalid) begin
        list_wait <= 0;
      end else if (s_axis_smp_tvalid && frame_position == 0 && !discarding && cycle >= fill_end_cycle) begin
        list_wait <= list_wait + 1;
        if (list_wait == LIST_END_CYCLES - 1) begin
          list_in_progress <= 1'b0;
          list_beats <= 0;
        end
      end

      if (s_axis_smp_tvalid && s_axis_smp_tready === 1'b1) begin
        if (samples_accepted >= sample_cycles_base && samples_accepted - sample_cycles_base < 2048)
          sample_cycles[samples_accepted - sample_cycles_base] <= cycle;
        samples_accepted <= samples_accepted + 1;
        if (frame_position == 0 && !discarding) window_open <= 1'b0;
        if ((frame_position == 768 && !discarding) || tlast_early()) window_open <= 1'b1;
      end
    end
  end

  // expected status counters
  int expect_missing = 0;
  int expect_replaced = 0;
  int expect_malformed = 0;
  int expect_framing = 0;
  int expect_clamps [4] = '{0, 0, 0, 0};
  logic [3:0] expect_saturated = '0;
  int frames_out_base = 0;

  function automatic void clear_expected();
    expect_missing = 0;
    expect_replaced = 0;
    expect_malformed = 0;
    expect_framing = 0;
    for (int k = 0; k < 4; k++) expect_clamps[k] = 0;
    expect_saturated = '0;
    frames_out_base = frames_out;
  endfunction

  function automatic void frame_accepted(int frame);
    expected_frames.push_back(frame);
    expect_missing += info(frame, 4);
    expect_replaced += info(frame, 5);
    expect_malformed += info(frame, 6);
    expect_framing += info(frame, 7);
    for (int k = 0; k < 4; k++) expect_clamps[k] += info(frame, 8 + k);
    expect_saturated |= info_mem[frame*INFO_WORDS + 12][3:0];
  endfunction

  // stream drivers
  int schedule [$];
  int smp_gap_pct = 0;
  int path_gap_pct = 0;
  bit abort_traffic = 1'b0;
  bit traffic_busy = 1'b0;
  int frames_started = 0;
  int windows_opened = 0;
  int lists_sent = 0;
  int holds_reached = 0;
  bit probe_pending = 1'b0;

  task automatic sample_gap(int pct);
    while (pct > 0 && $urandom_range(99) < pct && !abort_traffic) begin
      @(negedge clk);
      s_axis_smp_tvalid = 1'b0;
      s_axis_smp_tdata = $urandom;
      @(posedge clk);
    end
  endtask

  task automatic path_gap(int pct);
    while (pct > 0 && $urandom_range(99) < pct && !abort_traffic) begin
      @(negedge clk);
      s_axis_path_tvalid = 1'b0;
      s_axis_path_tdata = {$urandom, $urandom};
      @(posedge clk);
    end
  endtask

  task automatic path_driver();
    for (int i = 0; i < schedule.size() && !abort_traffic; i++) begin
      int frame;
      int count;
      int hold;
      frame = schedule[i];
      count = info(frame, 0);
      hold = info(frame, 3);
      wait (abort_traffic || i == 0 || windows_opened >= i);
      for (int b = 0; b < count && !abort_traffic; b++) begin
        if (hold != 0 && b == hold) begin
          @(negedge clk);
          s_axis_path_tvalid = 1'b0;
          repeat (HOLD_PAUSE) @(posedge clk);
        end
        path_gap(path_gap_pct);
        @(negedge clk);
        s_axis_path_tdata = beats_mem[frame*BEAT_SLOTS + b][63:0];
        s_axis_path_tlast = beats_mem[frame*BEAT_SLOTS + b][64];
        s_axis_path_tvalid = 1'b1;
        do @(posedge clk); while (s_axis_path_tready !== 1'b1 && !abort_traffic);
        if (b + 1 == hold) holds_reached = i + 1;
      end
      lists_sent = i + 1;
      @(negedge clk);
      s_axis_path_tvalid = 1'b0;
    end
  endtask

  task automatic sample_driver();
    for (int i = 0; i < schedule.size() && !abort_traffic; i++) begin
      int frame;
      int hold;
      int extra;
      bit drop;
      frame = schedule[i];
      hold = info(frame, 3);
      extra = info(frame, 1);
      drop = info(frame, 2) != 0;
      wait (abort_traffic || lists_sent > i || (hold != 0 && holds_reached > i));
      for (int n = 0; n < FRAME && !abort_traffic; n++) begin
        sample_gap(smp_gap_pct);
        @(negedge clk);
        s_axis_smp_tdata = samples_mem[frame*FRAME + n];
        s_axis_smp_tlast = (n == FRAME - 1) ? !drop : (n == extra);
        s_axis_smp_tvalid = 1'b1;
        do @(posedge clk); while (s_axis_smp_tready !== 1'b1 && !abort_traffic);
        if (!abort_traffic && n == 0) begin
          if (lists_sent <= i) fail($sformatf("sample 0 of frame %0d accepted before its list ended", i));
          frame_accepted(frame);
          frames_started = i + 1;
        end
        if (!abort_traffic && n == 768) windows_opened = i + 1;
      end
    end
    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    s_axis_smp_tlast = 1'b0;
  endtask

  task automatic traffic();
    traffic_busy = 1'b1;
    frames_started = 0;
    windows_opened = 0;
    lists_sent = 0;
    holds_reached = 0;
    fork
      path_driver();
      sample_driver();
    join
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic();
    abort_traffic = 1'b0;
    fork
      traffic();
    join_none
    #0;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drain(int frames);
    longint limit;
    limit = cycle + 40000 * longint'(frames) + 10000;
    while ((traffic_busy || expected_frames.size() != 0) && cycle < limit) @(posedge clk);
    if (traffic_busy || expected_frames.size() != 0) begin
      fail($sformatf("traffic did not drain: %0d frames outstanding, %0d started, symbol %0d",
                     expected_frames.size(), frames_started, symbol_index));
    end
  endtask

  // the core's copy of CONTROL matches the ring's within 16 ring_clk and 16 clk cycles of a reset
  longint rst_release_time = 0;
  longint ring_release_time = 0;

  function automatic longint resend_deadline(longint release_time);
    return release_time + longint'(1000.0 * (160.0 + 16.0 * period_ns));
  endfunction

  function automatic int cycles_until(longint deadline);
    longint now;
    now = longint'($realtime * 1000.0);
    return deadline > now ? int'((deadline - now) / longint'(1000.0 * period_ns)) + 1 : 1;
  endfunction

  // core reset at its minimum length
  task automatic pulse_rst_n();
    abort_traffic = 1'b1;
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    s_axis_smp_tvalid = 1'b0;
    s_axis_path_tvalid = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    rst_release_time = longint'($realtime * 1000.0);
    probe_pending = 1'b0;
    wait (!traffic_busy);
    abort_traffic = 1'b0;
    clear_expected();
  endtask

  // ring byte monitor
  // index 0 holds the byte sampled at the last edge, index 1 the one before
  bit ring_checks_on = 1'b0;
  bit in_valid [2] = '{1'b0, 1'b0};
  logic [7:0] in_data [2];
  int in_position [2] = '{-1, -1};
  logic [7:0] in_header [2];
  int ring_reads = 0;
  logic [7:0] ring_read_data;
  longint ring_cycle = 0;

  function automatic bit addressed(logic [7:0] header);
    return !header[6] && header[5:0] == 0;
  endfunction

  // every header leaves by the header rule, even when its packet is cut later
  function automatic logic [7:0] header_out(logic [7:0] header);
    if (header[6]) return header;
    if (addressed(header)) return header | 8'h40;
    return header - 8'd1;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (ring_checks_on && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
      in_valid = '{1'b0, 1'b0};
      in_position = '{-1, -1};
    end else begin
      if (ring_checks_on) begin
        if (ring_out_valid !== in_valid[1]) begin
          fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, in_valid[1]));
        end else if (in_valid[1] && in_position[1] == 2 && addressed(in_header[1]) && !in_header[1][7]) begin
          if ($isunknown(ring_out_data)) fail("ring read data unknown");
          ring_read_data = ring_out_data;
          ring_reads++;
        end else if (in_valid[1]) begin
          logic [7:0] want;
          want = in_position[1] == 0 ? header_out(in_data[1]) : in_data[1];
          if (ring_out_data !== want) fail($sformatf("ring byte %0d out %02h, expected %02h", in_position[1], ring_out_data, want));
        end
      end
      in_valid[1] = in_valid[0];
      in_data[1] = in_data[0];
      in_position[1] = in_position[0];
      in_header[1] = in_header[0];
      if (ring_in_valid) begin
        in_position[0] = (in_valid[0] && in_position[0] < 2) ? in_position[0] + 1 : 0;
        if (in_position[0] == 0) in_header[0] = ring_in_data;
      end else begin
        in_position[0] = -1;
      end
      in_valid[0] = ring_in_valid;
      in_data[0] = ring_in_data;
    end
  end

  // ring_out_valid falls with ring_rst_n, before any clock edge
  always @(negedge ring_rst_n) begin
    #1;
    if (ring_checks_on && !ring_rst_n && ring_out_valid !== 1'b0)
      fail($sformatf("ring_rst_n low without a clock edge: ring_out_valid %b", ring_out_valid));
  end

  // ring access
  // the node leaves reset through a synchronizer, so nothing is sent for 4 cycles after the release
  longint ring_quiet_until = 0;

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_send(logic [7:0] value);
    while (ring_cycle < ring_quiet_until) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_data = value;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
  endtask

  // bytes in consecutive cycles, then the idle cycle that separates packets
  task automatic ring_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    ring_send(header);
    ring_send(address);
    ring_send(data);
    ring_idle();
  endtask

  task automatic ring_cut(logic [7:0] header, logic [7:0] address, int bytes);
    ring_send(header);
    if (bytes > 1) ring_send(address);
    ring_idle();
  endtask

  longint command_write_time = 0;

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    ring_packet(8'h80, address, data);
    if (address == REG_CONTROL || address == REG_COMMAND) command_write_time = longint'($realtime * 1000.0);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] data);
    int count_then;
    longint limit;
    count_then = ring_reads;
    ring_packet(8'h00, address, 8'($urandom));
    limit = ring_cycle + 8;
    while (ring_reads == count_then && ring_cycle < limit) @(posedge ring_clk);
    if (ring_reads == count_then) begin
      fail($sformatf("no read data for register %02h", address));
      data = 'x;
    end else begin
      data = ring_read_data;
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] want, string what);
    logic [7:0] seen;
    ring_read(address, seen);
    if (seen !== want) fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, seen, want));
  endtask

  // each transfer takes at most 8 ring_clk and 8 clk cycles from the write; a read that starts
  // after that is late enough, since its data byte comes two ring_clk cycles after its start.
  // after a reset the CONTROL resend and a repeated acknowledge get their own time on top.
  task automatic wait_command_idle(string what, int transfers = 1);
    logic [7:0] status;
    longint limit;
    longint after_reset;
    longint started;
    limit = command_write_time + longint'(1000.0 * transfers * (80.0 + 8.0 * period_ns));
    after_reset = resend_deadline(rst_release_time > ring_release_time ? rst_release_time : ring_release_time)
                + longint'(1000.0 * (80.0 + 8.0 * period_ns));
    if (after_reset > limit) limit = after_reset;
    do begin
      started = longint'($realtime * 1000.0);
      ring_read(REG_COMMAND, status);
    end while (status !== 8'h00 && started < limit);
    if (status !== 8'h00)
      fail($sformatf("%s: COMMAND reads %02h %0d transfer times after the write", what, status, transfers));
  endtask

  task automatic ring_command(logic [7:0] value);
    ring_write(REG_COMMAND, value);
    wait_command_idle($sformatf("command %02h", value));
  endtask

  logic [7:0] snapshot_regs [SNAPSHOT_REGS];

  task automatic read_snapshot();
    for (int r = 0; r < SNAPSHOT_REGS; r++) ring_read(REG_FLAGS + 8'(r), snapshot_regs[r]);
  endtask

  task automatic snapshot();
    ring_command(8'h01);
    read_snapshot();
  endtask

  task automatic clear_counters();
    ring_command(8'h02);
    clear_expected();
  endtask

  // counters against the snapshot
  task automatic check_counters(string what);
    int frames;
    logic [7:0] flags;
    snapshot();
    frames = frames_out - frames_out_base;
    flags = {4'b0000, expect_saturated};
    if (snapshot_regs[0] !== flags)
      fail($sformatf("%s: FLAGS %02h, expected %02h", what, snapshot_regs[0], flags));
    if ({snapshot_regs[2], snapshot_regs[1]} !== 16'(frames))
      fail($sformatf("%s: FRAMES %0d, expected %0d", what, {snapshot_regs[2], snapshot_regs[1]}, frames));
    if (snapshot_regs[3] !== 8'(expect_framing))
      fail($sformatf("%s: FRAMING_ERRORS %0d, expected %0d", what, snapshot_regs[3], expect_framing));
    if (snapshot_regs[4] !== 8'(expect_missing))
      fail($sformatf("%s: LISTS_MISSING %0d, expected %0d", what, snapshot_regs[4], expect_missing));
    if (snapshot_regs[5] !== 8'(expect_replaced))
      fail($sformatf("%s: LISTS_REPLACED %0d, expected %0d", what, snapshot_regs[5], expect_replaced));
    if (snapshot_regs[6] !== 8'(expect_malformed))
      fail($sformatf("%s: LISTS_MALFORMED %0d, expected %0d", what, snapshot_regs[6], expect_malformed));
    for (int k = 0; k < 4; k++) begin
      if ({snapshot_regs[8 + 2*k], snapshot_regs[7 + 2*k]} !== 16'(expect_clamps[k]))
        fail($sformatf("%s: CLAMPS %0d is %0d, expected %0d", what, k,
                       {snapshot_regs[8 + 2*k], snapshot_regs[7 + 2*k]}, expect_clamps[k]));
    end
  endtask

  task automatic check_ring_reset_values(string what);
    expect_register(REG_ID, 8'hE7, what);
    expect_register(REG_CONTROL, 8'h00, what);
    expect_register(REG_COMMAND, 8'h00, what);
    for (int r = 0; r < SNAPSHOT_REGS; r++) expect_register(REG_FLAGS + 8'(r), 8'h00, what);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_quiet_until = ring_cycle + 4;
    ring_release_time = longint'($realtime * 1000.0);
  endtask

  // TAP, with TCK from the tasks
  int tap_state = TLR;
  bit tap_checks_on = 1'b0;

  function automatic int tap_next(int state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  task automatic check_tdo_en();
    bit shifting;
    shifting = tap_state == SHIFT_DR || tap_state == SHIFT_IR;
    if (tap_checks_on) begin
      assert (!$isunknown(jtag_tdo_en)) else fail("jtag_tdo_en unknown");
      if (jtag_tdo_en !== shifting) fail($sformatf("jtag_tdo_en %b in TAP state %0d", jtag_tdo_en, tap_state));
    end
  endtask

  task automatic jtag_cycle(bit tms, bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #20;
    check_tdo_en();
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    tap_state = tap_next(tap_state, tms);
    #20;
    jtag_tck = 1'b0;
  endtask

  task automatic jtag_move(bit tms);
    logic unused;
    jtag_cycle(tms, 1'b0, unused);
  endtask

  task automatic tap_idle_by_tms();
    repeat (5) jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  // scan from and back to Run-Test/Idle
  task automatic shift_register(bit instruction, int length, logic [191:0] data_in,
                                output logic [191:0] data_out, input int pause_at = -1);
    logic tdo;
    data_out = '0;
    jtag_move(1'b1);
    if (instruction) jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_cycle(i == length - 1 || i == pause_at, data_in[i], tdo);
      data_out[i] = tdo;
      if (tap_checks_on && $isunknown(tdo)) fail($sformatf("jtag_tdo unknown at bit %0d", i));
      if (i == pause_at && i != length - 1) begin
        jtag_move(1'b0);
        jtag_move(1'b0);
        jtag_move(1'b1);
        jtag_move(1'b0);
      end
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic ir_scan(logic [3:0] code, output logic [3:0] captured);
    logic [191:0] out;
    shift_register(1'b1, 4, 192'(code), out);
    captured = out[3:0];
  endtask

  task automatic dr_scan(int length, logic [191:0] data_in, output logic [191:0] data_out,
                         input int pause_at = -1);
    shift_register(1'b0, length, data_in, data_out, pause_at);
  endtask

  task automatic check_idcode(string what);
    logic [191:0] out;
    dr_scan(32, 192'h0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("%s: IDCODE %08h", what, out[31:0]));
  endtask

  // bypass: captures 0, one-bit delay
  task automatic check_bypass(logic [3:0] code);
    logic [3:0] captured;
    logic [191:0] out;
    logic [191:0] pattern;
    ir_scan(code, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b while loading %b", captured, code));
    pattern = 192'($urandom) | 192'h1_0000;
    dr_scan(17, pattern, out, 8);
    if (out[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("instruction %b: DR out %05h for %05h, expected a one-bit bypass", code, out[16:0], pattern[16:0]));
  endtask

  task automatic trst_pulse();
    jtag_trst_n = 1'b0;
    #40;
    jtag_trst_n = 1'b1;
    tap_state = TLR;
    #1;
    if (tap_checks_on && jtag_tdo_en !== 1'b0) fail("jtag_tdo_en high after TRST");
  endtask

  // power-on reset
  // the resets start high and fall after time 0, so that the TAP's asynchronous reset sees an edge
  // with jtag_tck stopped
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (32) @(negedge clk);
    jtag_trst_n = 1'b1;
    tap_state = TLR;
    tap_checks_on = 1'b1;
    @(negedge ring_clk);
    ring_checks_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_release_time = longint'($realtime * 1000.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_time = longint'($realtime * 1000.0);
    repeat (8) @(posedge ring_clk);
    repeat (16) @(posedge clk);
    clear_expected();
  endtask

  // clk edges at which each port is open
  task automatic count_open(int cycles, output int smp_open, output int path_open);
    smp_open = 0;
    path_open = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (s_axis_smp_tready !== 1'b0) smp_open++;
      if (s_axis_path_tready !== 1'b0) path_open++;
    end
  endtask

  // CONTROL resets to 0x00, so the ports stay closed past the resend time until ENABLE is written
  task automatic enable_ports(string what);
    int cycles;
    int smp_open;
    int path_open;
    longint released;
    released = rst_release_time > ring_release_time ? rst_release_time : ring_release_time;
    cycles = cycles_until(resend_deadline(released)) + 64;
    count_open(cycles, smp_open, path_open);
    if (smp_open != 0 || path_open != 0)
      fail($sformatf("%s: sample port open at %0d and path port at %0d of %0d clk edges before ENABLE was written",
                     what, smp_open, path_open, cycles));
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle({what, ": CONTROL 01"});
  endtask

  // empty one-beat list as ENABLE probe

  task automatic probe_offer(int cycles, output bit accepted);
    @(negedge clk);
    s_axis_path_tdata = 64'h0;
    s_axis_path_tlast = 1'b1;
    s_axis_path_tvalid = 1'b1;
    accepted = 1'b0;
    for (int c = 0; c < cycles && !accepted; c++) begin
      @(posedge clk);
      accepted = s_axis_path_tready === 1'b1;
    end
    if (accepted) begin
      @(negedge clk);
      s_axis_path_tvalid = 1'b0;
    end
    probe_pending = !accepted;
  endtask

  task automatic probe_finish(string what);
    bit accepted;
    if (probe_pending) begin
      probe_offer(200, accepted);
      if (!accepted) fail($sformatf("%s: empty list still refused with ENABLE = 1", what));
    end
  endtask

  // a list beat and a sample offered while the ports must stay closed
  task automatic make_offers();
    @(negedge clk);
    s_axis_path_tdata = 64'h0;
    s_axis_path_tlast = 1'b1;
    s_axis_path_tvalid = 1'b1;
    s_axis_smp_tdata = 32'h0;
    s_axis_smp_tlast = 1'b0;
    s_axis_smp_tvalid = 1'b1;
  endtask

  task automatic withdraw_offers();
    @(negedge clk);
    s_axis_path_tvalid = 1'b0;
    s_axis_smp_tvalid = 1'b0;
  endtask

  // a malformed list and sample 0 set LISTS_MISSING and LISTS_MALFORMED to 1
  task automatic make_counters();
    int waited;
    @(negedge clk);
    s_axis_path_tdata = 64'h0001_0000;
    s_axis_path_tlast = 1'b1;
    s_axis_path_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_path_tready !== 1'b1 && waited < 200);
    @(negedge clk);
    s_axis_path_tvalid = 1'b0;
    s_axis_smp_tdata = 32'h0;
    s_axis_smp_tlast = 1'b0;
    s_axis_smp_tvalid = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_smp_tready !== 1'b1 && waited < 400);
    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    if (waited >= 200) fail("malformed list or sample 0 not accepted after rst_n");
    wait_clk(20);
  endtask

  // runs

  task automatic run_workload();
    longint gap;
    longint worst;
    load_case("workload");
    schedule = '{0, 1, 2, 3};
    start_traffic();
    wait_drain(4);

    if (samples_accepted < 2048)
      fail($sformatf("%0d samples accepted", samples_accepted));
    else if (sample_cycles[2047] - sample_cycles[0] != 2047)
      fail($sformatf("first 2048 samples took %0d cycles with banks free", sample_cycles[2047] - sample_cycles[0] + 1));
    worst = 0;
    for (int f = 1; f < last_symbol_cycles.size(); f++) begin
      gap = last_symbol_cycles[f] - last_symbol_cycles[f - 1];
      $display("frame %0d last symbol %0d cycles after the previous one", f, gap);
      if (gap > FRAME_CYCLES_LIMIT) fail($sformatf("frames %0d and %0d are %0d cycles apart", f - 1, f, gap));
      if (f >= 2 && gap > worst) worst = gap;
    end
    if (last_symbol_cycles.size() != 4)
      fail($sformatf("%0d frames out, expected 4", last_symbol_cycles.size()));
    else
      $display("FIGURE frame_cycles %0d", worst);
    check_counters("after four frames");
  endtask

  task automatic run_stalls();
    load_case("stalls");
    schedule = '{0, 1, 2};
    smp_gap_pct = 30;
    path_gap_pct = 50;
    ready_pct = 60;
    start_traffic();
    wait (frames_out >= 1 || !traffic_busy);
    smp_gap_pct = 70;
    ready_pct = 20;
    wait (frames_out >= 2 || !traffic_busy);
    smp_gap_pct = 5;
    ready_pct = 90;
    wait_drain(3);
    check_counters("after stalled frames");
  endtask

  task automatic run_lists();
    load_case("lists");
    // the last list follows a one-beat list that ends at its header's tlast
    schedule = '{0, 1, 2, 3, 4, 5, 6, 7};
    start_traffic();
    wait_drain(8);
    check_counters("after the list cases");

    // the port-timing probes leave the stopped list out, since the release they compare against
    // holds its sample 0 until rst_n
    if (!$test$plusargs("lists_without_tlast_lost")) run_list_tlast_lost();
  endtask

  task automatic run_channels();
    load_case("channels");
    for (int f = 0; f < 5; f++) begin
      clear_counters();
      schedule = '{f};
      start_traffic();
      wait_drain(1);
      check_counters($sformatf("channel %0d", f));
    end
  endtask

  task automatic run_random();
    int order [6];
    int pick;
    int t;
    load_case("random");
    for (int i = 0; i < 6; i++) order[i] = i;
    for (int i = 5; i > 0; i--) begin
      pick = $urandom_range(i);
      t = order[i];
      order[i] = order[pick];
      order[pick] = t;
    end
    schedule = '{order[0], order[1], order[2]};
    $display("random frames %0d %0d %0d", order[0], order[1], order[2]);
    smp_gap_pct = $urandom_range(60);
    path_gap_pct = $urandom_range(80);
    ready_pct = 20 + $urandom_range(80);
    start_traffic();
    while (traffic_busy || expected_frames.size() != 0) begin
      wait_clk(2000);
      smp_gap_pct = $urandom_range(60);
      ready_pct = 20 + $urandom_range(80);
      if (cycle > 200000) break;
    end
    wait_drain(3);
    check_counters("after random frames");
  endtask

  // one strong path with every sample near full scale, then seven paths in phase whose z sums
  // pass 16 bits at the band scale before their last delay: symbols exact, no clamp, no saturation
  task automatic run_headroom();
    load_case("headroom");
    schedule = '{0, 1, 2};
    start_traffic();
    wait_drain(3);
    check_counters("after the headroom frames");
  endtask

  // a list that lost its tlast, ended by the block in the slot of sample 0 of frame 1
  localparam int LIST_END_ACCEPT = 11;
  localparam int GIVE_UP_CYCLES = 4096;

  task automatic give_up(string what);
    fail(what);
    finish_run();
  endtask

  task automatic run_list_tlast_lost();
    int taken;
    int offered;
    int path_low;
    int waited;
    bit accepted;
    load_case("workload");

    // frame 1: a header of two paths and both path beats, tlast lost
    beats_mem[BEAT_SLOTS] = {1'b0, 44'h0, 4'd2, beats_mem[BEAT_SLOTS][15:0]};
    beats_mem[BEAT_SLOTS + 2][64] = 1'b0;
    info_mem[INFO_WORDS] = 3;

    // solved with no paths: one list missing, one malformed, no clamp or saturation
    for (int w = 4; w < INFO_WORDS; w++) info_mem[INFO_WORDS + w] = 0;
    info_mem[INFO_WORDS + 4] = 1;
    info_mem[INFO_WORDS + 6] = 1;
    for (int n = 0; n < FRAME; n++) symbols_mem[FRAME + n] = '0;

    // counters, frames and sample cycles from here, so that the run may follow others
    clear_counters();
    sample_cycles_base = samples_accepted;
    schedule = '{0, 1, 2};
    start_traffic();

    // its beats in the three cycles after sample 768 of frame 0
    taken = 0;
    for (int c = 0; c < GIVE_UP_CYCLES && taken < 3; c++) begin
      @(posedge clk);
      if (windows_opened >= 1 && s_axis_path_tvalid && s_axis_path_tready === 1'b1) begin
        if (cycle != sample_cycles[768] + 1 + taken)
          fail($sformatf("beat %0d of the list of frame 1 accepted %0d cycles after sample 768 of frame 0",
                         taken, cycle - sample_cycles[768]));
        taken++;
      end
    end
    if (taken < 3) give_up($sformatf("%0d beats of the list of frame 1 accepted in %0d cycles", taken, GIVE_UP_CYCLES));

    // sample 0 of frame 1, offered from the cycle after sample 1,023 of frame 0
    offered = 0;
    path_low = 0;
    accepted = 1'b0;
    for (int c = 0; c < GIVE_UP_CYCLES && !accepted; c++) begin
      @(posedge clk);
      if (s_axis_path_tvalid === 1'b1) fail("path beat offered before the window of frame 2");
      if (s_axis_smp_tvalid && frame_position == 0 && !discarding) begin
        offered++;
        accepted = s_axis_smp_tready === 1'b1;
        if (offered > LIST_END_CYCLES && s_axis_path_tready === 1'b0) path_low++;
      end
    end
    $display("sample 0 of frame 1 offered in %0d cycles, %s; path tready low in %0d of the %0d after the %0dth",
             offered, accepted ? "accepted in the last" : "not accepted", path_low,
             offered > LIST_END_CYCLES ? offered - LIST_END_CYCLES : 0, LIST_END_CYCLES);
    if (!accepted)
      give_up($sformatf("sample 0 of frame 1 not accepted in %0d cycles offered, bound %0d", offered,
                        LIST_END_CYCLES + LIST_END_ACCEPT));
    if (offered <= LIST_END_CYCLES)
      fail($sformatf("sample 0 of frame 1 accepted in cycle %0d offered, with the list in progress", offered));
    if (offered > LIST_END_CYCLES + LIST_END_ACCEPT)
      fail($sformatf("sample 0 of frame 1 accepted in cycle %0d offered, bound %0d", offered,
                     LIST_END_CYCLES + LIST_END_ACCEPT));
    if (path_low != offered - LIST_END_CYCLES)
      fail($sformatf("path tready high in %0d cycles between the end of the list and sample 0 of frame 1",
                     offered - LIST_END_CYCLES - path_low));

    // sample 0 of frame 2 waits for the bank of frame 0 in partition 0, a wait the throughput bounds
    waited = 0;
    while (frames_started < 3 && waited < 2 * FRAME_CYCLES_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (frames_started < 3) give_up($sformatf("sample 0 of frame 2 not accepted within %0d cycles", waited));
    wait_drain(3);
    if (frames_out - frames_out_base != 3)
      fail($sformatf("%0d frames out, expected 3", frames_out - frames_out_base));
    check_counters("after a list that lost its tlast");
  endtask

  task automatic run_ring();
    logic [7:0] seen;
    int count_then;
    int count_now;
    load_case("ring");

    check_ring_reset_values("reset value");
    for (int a = 8'h12; a < 256; a += 13) expect_register(8'(a), 8'h00, "unmapped");
    expect_register(8'hFF, 8'h00, "unmapped");

    // read-only and unmapped writes
    ring_write(REG_ID, 8'h00);
    ring_write(REG_FLAGS, 8'hFF);
    ring_write(REG_FRAMES, 8'h55);
    ring_write(REG_CLAMPS + 8'd7, 8'hAA);
    ring_write(8'h12, 8'h5A);
    ring_write(8'hC3, 8'h3C);
    expect_register(REG_ID, 8'hE7, "after a write to ID");
    expect_register(REG_FLAGS, 8'h00, "after a write to FLAGS");
    expect_register(REG_FRAMES, 8'h00, "after a write to FRAMES");
    expect_register(REG_CLAMPS + 8'd7, 8'h00, "after a write to CLAMPS 3");
    expect_register(8'h12, 8'h00, "after an unmapped write");
    expect_register(8'hC3, 8'h00, "after an unmapped write");
    ring_write(REG_CONTROL, 8'hFF);
    wait_command_idle("CONTROL FF");
    expect_register(REG_CONTROL, 8'h01, "CONTROL upper bits");

    // packets for other nodes
    ring_packet(8'h81, REG_CONTROL, 8'h00);
    ring_packet(8'h85, REG_COMMAND, 8'h02);
    ring_packet(8'hBF, REG_CONTROL, 8'h00);
    ring_packet(8'hC0, REG_CONTROL, 8'h00);
    ring_packet(8'hFF, REG_COMMAND, 8'h03);
    ring_packet(8'h40, REG_ID, 8'h12);
    ring_packet(8'h7F, REG_ID, 8'h34);
    ring_packet(8'h01, REG_ID, 8'h56);
    ring_packet(8'h3F, REG_CONTROL, 8'h78);
    expect_register(REG_CONTROL, 8'h01, "after packets for other nodes");
    expect_register(REG_COMMAND, 8'h00, "after packets for other nodes");

    // cut packets are forwarded and not acted on; the next valid byte is a header
    ring_cut(8'h80, REG_CONTROL, 2);
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 00 after a cut write");
    expect_register(REG_CONTROL, 8'h00, "CONTROL 00 after a cut write");
    ring_cut(8'h80, REG_CONTROL, 1);
    ring_cut(8'h80, REG_CONTROL, 2);
    ring_cut(8'h00, REG_ID, 2);
    count_then = ring_reads;
    ring_cut(8'h00, REG_ID, 1);
    expect_register(REG_ID, 8'hE7, "read after cut packets");
    if (ring_reads != count_then + 1) fail($sformatf("%0d read data bytes for one read after cut reads", ring_reads - count_then));
    ring_cut(8'h80, REG_CONTROL, 2);
    expect_register(REG_CONTROL, 8'h00, "after cut writes");
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01 after cut writes");
    expect_register(REG_CONTROL, 8'h01, "CONTROL 01 after cut writes");

    // ENABLE stops and resumes acceptance
    schedule = '{0, 1};
    start_traffic();
    wait (samples_accepted >= 300);
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 00");
    expect_register(REG_CONTROL, 8'h00, "CONTROL written 0");
    expect_disabled = 1'b1;
    count_then = samples_accepted;
    wait_clk(2000);
    if (samples_accepted != count_then) fail("samples accepted with ENABLE = 0");
    expect_disabled = 1'b0;
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01");
    wait_clk(100);
    if (samples_accepted == count_then) fail("samples not accepted after ENABLE returned to 1");

    // snapshot during traffic
    wait (frames_out >= 1);
    count_then = frames_out - frames_out_base;
    snapshot();
    count_now = frames_out - frames_out_base;
    if ({snapshot_regs[2], snapshot_regs[1]} < 16'(count_then) || {snapshot_regs[2], snapshot_regs[1]} > 16'(count_now))
      fail($sformatf("FRAMES %0d during traffic, expected %0d to %0d", {snapshot_regs[2], snapshot_regs[1]}, count_then, count_now));

    // clear during traffic, then snapshot and clear in one command as a frame ends: the frames
    // counted by the snapshot and after it add up
    clear_counters();
    wait (symbol_index == FRAME - 24);
    count_then = frames_out - frames_out_base;
    ring_write(REG_COMMAND, 8'h03);
    wait_command_idle("snapshot and clear");
    count_now = frames_out - frames_out_base;
    read_snapshot();
    if ({snapshot_regs[2], snapshot_regs[1]} < 16'(count_then) || {snapshot_regs[2], snapshot_regs[1]} > 16'(count_now))
      fail($sformatf("FRAMES %0d from snapshot and clear, expected %0d to %0d", {snapshot_regs[2], snapshot_regs[1]}, count_then, count_now));
    for (int r = 3; r < SNAPSHOT_REGS; r++)
      if (snapshot_regs[r] !== 8'h00) fail($sformatf("snapshot register %02h is %02h after snapshot and clear", REG_FLAGS + 8'(r), snapshot_regs[r]));
    frames_out_base += {snapshot_regs[2], snapshot_regs[1]};
    wait_drain(2);
    check_counters("after snapshot and clear during traffic");

    // configuration and command together
    ring_write(REG_CONTROL, 8'h00);
    ring_write(REG_COMMAND, 8'h02);
    wait_command_idle("CONTROL 00 with clear", 2);
    expect_register(REG_CONTROL, 8'h00, "CONTROL 00 with clear");

    // latest CONTROL value wins
    ring_write(REG_CONTROL, 8'h01);
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 01 then 00", 2);
    wait_clk(40);
    expect_disabled = 1'b1;
    schedule = '{0};
    start_traffic();
    wait_clk(500);
    if (frames_started != 0 || lists_sent != 0) fail("list or samples accepted after CONTROL 01 then 00");
    expect_disabled = 1'b0;

    // held CONTROL write
    count_then = beats_accepted;
    ring_write(REG_CONTROL, 8'h00);
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 00 then 01", 2);
    wait_clk(100);
    if (beats_accepted == count_then) fail("list refused after CONTROL 00 then 01");
    wait_drain(1);
    check_counters("after the last frame");

    // a command written while one is busy is kept: snapshot of the counts, then cleared
    ring_write(REG_COMMAND, 8'h01);
    ring_write(REG_COMMAND, 8'h02);
    wait_command_idle("snapshot then clear", 2);
    read_snapshot();
    if ({snapshot_regs[2], snapshot_regs[1]} !== 16'(frames_out - frames_out_base))
      fail($sformatf("FRAMES %0d from a snapshot followed by a clear, expected %0d", {snapshot_regs[2], snapshot_regs[1]}, frames_out - frames_out_base));
    clear_expected();
    check_counters("after a clear written while a snapshot was busy");

    // ring reset alone with frames in flight
    run_ring_reset();
  endtask

  task automatic run_tap();
    logic [3:0] captured;
    logic [191:0] out;
    logic [7:0] flags;
    load_case("tap");

    // TRST with TCK stopped
    tap_idle_by_tms();
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    if (jtag_tdo_en !== 1'b1) fail("jtag_tdo_en low in Shift-DR");
    #100;
    trst_pulse();
    #100;
    jtag_move(1'b0);
    check_idcode("after TRST");

    ir_scan(IR_IDCODE, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
    check_idcode("IDCODE instruction");
    dr_scan(40, 192'h0, out, 12);
    if (out[31:0] !== IDCODE) fail("IDCODE through Pause-DR");

    check_bypass(IR_BYPASS);
    check_bypass(IR_EXTEST);
    check_bypass(IR_SAMPLE);
    for (int code = 3; code < 16; code++)
      if (code != 8 && code != 9 && code != 15) check_bypass(4'(code));

    // TMS reset
    tap_idle_by_tms();
    check_idcode("after TMS reset");

    // MBIST run
    ir_scan(IR_MBIST_STATUS, captured);
    dr_scan(STATUS_BITS, 192'h0, out);
    if (out[0] !== 1'b0) fail("MBIST DONE set before any run");
    // Test-Logic-Reset through TMS clears SELECT
    ir_scan(IR_MBIST_CONTROL, captured);
    dr_scan(2, 192'b01, out);
    if (out[1:0] !== 2'b00) fail($sformatf("MBIST control captured %b after reset", out[1:0]));
    dr_scan(2, 192'b01, out);
    if (out[1:0] !== 2'b01) fail($sformatf("MBIST control captured %b, expected 01", out[1:0]));
    tap_idle_by_tms();
    ir_scan(IR_MBIST_CONTROL, captured);
    dr_scan(2, 192'b01, out);
    if (out[1:0] !== 2'b00) fail($sformatf("MBIST control captured %b after Test-Logic-Reset through TMS", out[1:0]));

    // ports closed while SELECT is 1
    expect_disabled = 1'b1;
    make_offers();
    snapshot();
    if (snapshot_regs[0] !== 8'h10) fail($sformatf("FLAGS %02h with MBIST selected", snapshot_regs[0]));
    dr_scan(2, 192'b11, out);
    if (out[1:0] !== 2'b01) fail($sformatf("MBIST control captured %b, expected 01", out[1:0]));

    ir_scan(IR_MBIST_STATUS, captured);
    for (int poll = 0; poll < 4; poll++) begin
      dr_scan(STATUS_BITS, 192'h0, out);
      if (out[0] === 1'b1) break;
    end
    if (out[0] !== 1'b1) fail("MBIST DONE not set after four polls");
    if (out[181:1] !== '0) fail($sformatf("MBIST status %046h, expected no failure", out[181:0]));
    dr_scan(STATUS_BITS, 192'h0, out);
    if (out[181:0] !== 182'h1) fail("MBIST status not stable after DONE");

    ir_scan(IR_MBIST_CONTROL, captured);
    expect_disabled = 1'b0;
    withdraw_offers();
    dr_scan(2, 192'b00, out);
    if (out[1:0] !== 2'b11) fail($sformatf("MBIST control captured %b, expected 11", out[1:0]));
    dr_scan(2, 192'b00, out);
    if (out[1:0] !== 2'b00) fail($sformatf("MBIST control captured %b after clearing", out[1:0]));
    snapshot();
    if (snapshot_regs[0] !== 8'h00) fail($sformatf("FLAGS %02h with MBIST deselected", snapshot_regs[0]));

    // traffic after MBIST and rst_n
    pulse_rst_n();
    ir_scan(IR_MBIST_STATUS, captured);
    dr_scan(STATUS_BITS, 192'h0, out);
    if (out[0] !== 1'b0) fail("MBIST DONE survived rst_n");
    schedule = '{0};
    start_traffic();
    wait_drain(1);
    check_counters("frame after MBIST");
  endtask

  // rst_n across a configuration transfer
  task automatic resets_config_loop();
    bit accepted;
    for (int offset = 0; offset <= 88; offset += offset < 40 ? 1 : 4) begin
      ring_write(REG_CONTROL, 8'h01);
      wait_command_idle("CONTROL 01");
      probe_finish($sformatf("offset %0d", offset));
      ring_write(REG_CONTROL, 8'h00);
      repeat (offset) @(posedge clk);
      pulse_rst_n();
      wait_command_idle($sformatf("CONTROL write cut by rst_n at offset %0d", offset));
      probe_offer(cycles_until(resend_deadline(rst_release_time)) + 64, accepted);
      if (accepted) fail($sformatf("list accepted after rst_n %0d cycles after CONTROL 00 was written", offset));
    end
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01");
    probe_finish("after the CONTROL loop");
  endtask

  // rst_n across a snapshot transfer
  task automatic resets_snapshot_loop();
    logic [7:0] missing;
    logic [7:0] malformed;
    logic [7:0] framing;
    logic [7:0] replaced;
    int cleared;
    cleared = 0;
    pulse_rst_n();
    for (int offset = 0; offset <= 88; offset += offset < 40 ? 1 : 4) begin
      make_counters();
      ring_write(REG_COMMAND, 8'h01);
      repeat (offset) @(posedge clk);
      pulse_rst_n();
      wait_command_idle($sformatf("SNAPSHOT cut by rst_n at offset %0d", offset));
      ring_read(REG_MISSING, missing);
      ring_read(REG_MALFORMED, malformed);
      ring_read(REG_FRAMING, framing);
      ring_read(REG_REPLACED, replaced);
      if (!((missing === 8'd1 && malformed === 8'd1) || (missing === 8'd0 && malformed === 8'd0))
          || framing !== 8'd0 || replaced !== 8'd0)
        fail($sformatf("snapshot cut by rst_n at offset %0d: missing %0d malformed %0d framing %0d replaced %0d",
                       offset, missing, malformed, framing, replaced));
      if (missing === 8'd0) cleared++;
      if (offset <= 1 && missing !== 8'd0) fail($sformatf("snapshot at offset %0d returned pre-reset counters", offset));
      if (offset * period_ns > 80.0 + 8.0 * period_ns + 10.0 && missing !== 8'd1)
        fail($sformatf("snapshot at offset %0d lost the counters", offset));
    end
    $display("snapshot returned cleared counters at %0d offsets", cleared);
  endtask

  // ring_rst_n across a configuration transfer that carries ENABLE = 1, so that only the resend of
  // the reset value closes the ports again at the offsets where the core took the 1
  task automatic resets_ring_config_loop();
    bit accepted;
    pulse_rst_n();
    for (int offset = 0; offset < 8; offset++) begin
      ring_write(REG_CONTROL, 8'h00);
      wait_command_idle("CONTROL 00");
      ring_write(REG_CONTROL, 8'h01);
      repeat (offset) @(posedge ring_clk);
      ring_reset();
      wait_clk(cycles_until(resend_deadline(ring_release_time)));
      probe_offer(64, accepted);
      if (accepted) fail($sformatf("ports open after the resend time of a ring reset at ring offset %0d", offset));
      expect_register(REG_CONTROL, 8'h00, "CONTROL after ring reset");
      wait_command_idle("after ring reset");
      ring_write(REG_CONTROL, 8'h01);
      wait_command_idle("CONTROL 01 after ring reset");
      probe_finish($sformatf("CONTROL 01 after ring reset at ring offset %0d", offset));
    end
  endtask

  // ring_rst_n across a snapshot transfer
  task automatic resets_ring_snapshot_loop();
    pulse_rst_n();
    make_counters();
    for (int offset = 0; offset < 8; offset++) begin
      ring_write(REG_COMMAND, 8'h01);
      repeat (offset) @(posedge ring_clk);
      ring_reset();
      wait_clk(48);
      expect_register(REG_MISSING, 8'h00, $sformatf("snapshot cut by ring reset at ring offset %0d", offset));
      expect_register(REG_MALFORMED, 8'h00, $sformatf("snapshot cut by ring reset at ring offset %0d", offset));
      expect_register(REG_COMMAND, 8'h00, "COMMAND after ring reset");
      ring_command(8'h01);
      expect_register(REG_MISSING, 8'h01, "snapshot after ring reset");
      expect_register(REG_MALFORMED, 8'h01, "snapshot after ring reset");
    end
  endtask

  task automatic run_resets();
    bit accepted;
    load_case("resets");

    // frames in flight
    schedule = '{0, 1, 2};
    start_traffic();
    wait (samples_accepted >= 2 * FRAME);
    wait_clk(2000);

    // TRST alone with TCK stopped
    trst_pulse();
    tap_idle_by_tms();
    check_idcode("TRST during traffic");

    // ring reset alone
    snapshot();
    if (snapshot_regs[5] !== 8'd1) fail($sformatf("LISTS_REPLACED %0d before the ring reset", snapshot_regs[5]));
    ring_reset();
    check_ring_reset_values("after ring reset during traffic");
    snapshot();
    if (snapshot_regs[5] !== 8'd1) fail("LISTS_REPLACED lost by a ring reset");

    // core reset during symbols with CONTROL 0 written before: traffic waits for CONTROL 1
    wait (frames_out == 0 && symbol_index >= 300);
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 00");
    pulse_rst_n();
    expect_disabled = 1'b1;
    schedule = '{3};
    start_traffic();
    expect_register(REG_CONTROL, 8'h00, "CONTROL after rst_n");
    wait_clk(cycles_until(resend_deadline(rst_release_time)) + 200);
    if (first_transfer != 0) fail("transfer accepted after rst_n with CONTROL 0");
    expect_disabled = 1'b0;
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01");
    wait_drain(1);
    check_counters("frame after rst_n and CONTROL 01");

    // core reset alone with CONTROL 1: traffic resumes within the resend time
    schedule = '{1};
    start_traffic();
    wait (frames_started == 1);
    pulse_rst_n();
    schedule = '{2};
    start_traffic();
    while (first_transfer == 0 && longint'($realtime * 1000.0) < resend_deadline(rst_release_time) + 1000000) @(posedge clk);
    $display("first transfer after rst_n at clk edge %0d after the release", first_transfer);
    if (first_transfer == 0 || first_transfer_time > resend_deadline(rst_release_time) + longint'(1000.0 * period_ns))
      fail($sformatf("first transfer after rst_n %0d ps after the release, later than 16 ring_clk and 16 clk cycles",
                     first_transfer_time - rst_release_time));
    wait_drain(1);
    check_counters("frame after rst_n with CONTROL 1");

    // ring reset resends CONTROL, whose reset value closes the open ports
    pulse_rst_n();
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 00");
    probe_offer(100, accepted);
    if (accepted) fail("empty list accepted with ENABLE = 0");
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01");
    probe_finish("CONTROL 01 before the ring reset");
    ring_reset();
    wait_clk(cycles_until(resend_deadline(ring_release_time)));
    probe_offer(64, accepted);
    if (accepted) fail("empty list accepted 16 ring_clk and 16 clk cycles after the ring reset");
    expect_register(REG_CONTROL, 8'h00, "CONTROL after ring reset");
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01 after ring reset");
    probe_finish("CONTROL 01 after ring reset");

    resets_config_loop();
    resets_snapshot_loop();
    resets_ring_config_loop();
    resets_ring_snapshot_loop();

    // all resets together
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        rst_release_time = longint'($realtime * 1000.0);
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_quiet_until = ring_cycle + 4;
        ring_release_time = longint'($realtime * 1000.0);
      end
      begin
        #40;
        jtag_trst_n = 1'b1;
        tap_state = TLR;
      end
    join
    probe_pending = 1'b0;
    clear_expected();
    check_ring_reset_values("after all resets");
    jtag_move(1'b0);
    check_idcode("after all resets");
    enable_ports("after all resets");
    schedule = '{4};
    start_traffic();
    wait_drain(1);
    check_counters("frame after all resets");
  endtask

  // ring reset alone in the window of frame 2, with frame 1 half received and frame 0 in the
  // partitions: the ring resends its reset value ENABLE = 0, which must close both ports within
  // 16 ring_clk and 16 clk cycles of the release and keep them closed until ENABLE is written
  localparam int RING_RESET_HOLD = 2000;
  localparam int RING_RESET_WATCH = 400;

  task automatic run_ring_reset();
    int waited;
    int smp_open;
    int path_open;
    int smp_late;
    int path_late;
    int samples_then;
    int beats_then;
    longint now;
    longint deadline;
    longint smp_last_open;
    longint path_last_open;
    longint smp_opened;
    longint path_opened;
    longint write_limit;
    int frames_then;
    load_case("workload");
    frames_then = frames_out;
    schedule = '{0, 1, 2, 3};
    start_traffic();

    // both ports open after the list of frame 2
    wait (lists_sent >= 3);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(s_axis_smp_tready === 1'b1 && s_axis_path_tready === 1'b1) && waited < 64);
    if (waited >= 64) fail("ports not both open in the window of frame 2 before the ring reset");

    ring_reset();
    deadline = resend_deadline(ring_release_time);
    smp_last_open = ring_release_time;
    path_last_open = ring_release_time;
    do begin
      @(posedge clk);
      now = longint'($realtime * 1000.0);
      if (now < deadline && s_axis_smp_tready !== 1'b0) smp_last_open = now;
      if (now < deadline && s_axis_path_tready !== 1'b0) path_last_open = now;
    end while (now < deadline);
    smp_late = s_axis_smp_tready !== 1'b0;
    path_late = s_axis_path_tready !== 1'b0;
    $display("ring reset: sample port last open %0d ps and path port %0d ps after the release, bound %0d ps",
             smp_last_open - ring_release_time, path_last_open - ring_release_time, deadline - ring_release_time);
    if (frames_started != 2 || windows_opened != 2)
      fail($sformatf("ring reset outside the window of frame 2: %0d frames started, %0d windows opened",
                     frames_started, windows_opened));

    // closed with samples and lists waiting, CONTROL 0x00 over the ring
    samples_then = samples_accepted;
    beats_then = beats_accepted;
    fork
      count_open(RING_RESET_HOLD, smp_open, path_open);
      begin
        expect_register(REG_CONTROL, 8'h00, "CONTROL after a ring reset alone");
        expect_register(REG_COMMAND, 8'h00, "COMMAND after a ring reset alone");
      end
    join
    smp_open += smp_late;
    path_open += path_late;
    if (smp_open != 0)
      fail($sformatf("sample port open at %0d of %0d clk edges from 16 ring_clk and 16 clk cycles after the ring reset",
                     smp_open, RING_RESET_HOLD + 1));
    if (path_open != 0)
      fail($sformatf("path port open at %0d of %0d clk edges from 16 ring_clk and 16 clk cycles after the ring reset",
                     path_open, RING_RESET_HOLD + 1));
    if (samples_accepted != samples_then || beats_accepted != beats_then)
      fail($sformatf("%0d samples and %0d path beats accepted after the ring reset's resend time",
                     samples_accepted - samples_then, beats_accepted - beats_then));

    // ENABLE = 1 opens both ports within one transfer, judged where they had closed
    smp_opened = 0;
    path_opened = 0;
    fork
      ring_write(REG_CONTROL, 8'h01);
      for (int c = 0; c < RING_RESET_WATCH && (smp_opened == 0 || path_opened == 0); c++) begin
        @(posedge clk);
        now = longint'($realtime * 1000.0);
        if (smp_opened == 0 && s_axis_smp_tready === 1'b1) smp_opened = now;
        if (path_opened == 0 && s_axis_path_tready === 1'b1) path_opened = now;
      end
    join
    write_limit = command_write_time + longint'(1000.0 * (80.0 + 8.0 * period_ns));
    if (smp_open == 0 && path_open == 0 && samples_accepted == samples_then) begin
      $display("ENABLE = 1: sample port open %0d ps and path port %0d ps after the write, bound %0d ps",
               smp_opened - command_write_time, path_opened - command_write_time, write_limit - command_write_time);
      if (smp_opened == 0 || smp_opened > write_limit)
        fail("sample port not open within 8 ring_clk and 8 clk cycles of the write of ENABLE = 1");
      if (path_opened == 0 || path_opened > write_limit)
        fail("path port not open within 8 ring_clk and 8 clk cycles of the write of ENABLE = 1");
    end
    wait_command_idle("CONTROL 01 after the ring reset");
    expect_register(REG_CONTROL, 8'h01, "CONTROL 01 after the ring reset");

    // every frame exact, the interrupted one included
    wait_drain(4);
    if (frames_out - frames_then != 4)
      fail($sformatf("%0d frames out after the ring reset, expected 4", frames_out - frames_then));
    check_counters("after a ring reset alone");
  endtask

  // stream runs: one source stream with a misplaced tlast or a core reset in it; bit 32 of an
  // entry is tlast, bit 33 offers the next list after the sample, bit 34 pulses rst_n before the
  // sample, bit 35 ends the stream and holds the number of lists, bit 36 pauses the source
  // before the sample
  localparam int STREAM_WORDS = MAX_FRAMES * FRAME;
  localparam int STREAM_PAUSE = 6000;

  logic [36:0] stream_mem [0:STREAM_WORDS-1];
  int stream_offers = 0;
  int stream_lists = 0;
  int stream_lists_sent = 0;

  task automatic load_stream(string name);
    load_case(name);
    $readmemh({"tests/cases/", name, "_stream.hex"}, stream_mem);
    stream_lists = 0;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      if (stream_mem[i][35] === 1'b1) begin
        stream_lists = int'(stream_mem[i][15:0]);
        break;
      end
    end
    if (stream_lists == 0) fail({"no end in the stream of case ", name});
  endtask

  // the frames before the one in progress leave and are counted, then rst_n falls with the
  // source still offering its next sample
  task automatic stream_reset(logic [36:0] entry);
    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    wait (expected_frames.size() <= 1);
    check_counters("before rst_n in mid-frame");
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    s_axis_smp_tdata = entry[31:0];
    s_axis_smp_tlast = entry[32];
    s_axis_smp_tvalid = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    rst_release_time = longint'($realtime * 1000.0);
    clear_expected();
  endtask

  task automatic stream_sample_driver();
    int block_frame;
    block_frame = 0;
    wait (stream_lists_sent > 0);
    for (int i = 0; i < STREAM_WORDS && stream_mem[i][35] !== 1'b1; i++) begin
      if (stream_mem[i][34]) stream_reset(stream_mem[i]);
      if (stream_mem[i][36]) begin
        @(negedge clk);
        s_axis_smp_tvalid = 1'b0;
        wait_clk(STREAM_PAUSE);
      end
      @(negedge clk);
      s_axis_smp_tdata = stream_mem[i][31:0];
      s_axis_smp_tlast = stream_mem[i][32];
      s_axis_smp_tvalid = 1'b1;
      do @(posedge clk); while (s_axis_smp_tready !== 1'b1);
      if (frame_position == 0 && !discarding) begin
        frame_accepted(block_frame);
        block_frame++;
      end
      if (stream_mem[i][33]) stream_offers++;
    end
    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    s_axis_smp_tlast = 1'b0;
  endtask

  task automatic stream_list_driver();
    for (int k = 0; k < stream_lists; k++) begin
      wait (stream_offers >= k);
      for (int b = 0; b < BEAT_SLOTS; b++) begin
        @(negedge clk);
        s_axis_path_tdata = beats_mem[k*BEAT_SLOTS + b][63:0];
        s_axis_path_tlast = beats_mem[k*BEAT_SLOTS + b][64];
        s_axis_path_tvalid = 1'b1;
        do @(posedge clk); while (s_axis_path_tready !== 1'b1);
        if (s_axis_path_tlast) break;
      end
      @(negedge clk);
      s_axis_path_tvalid = 1'b0;
      s_axis_path_tlast = 1'b0;
      stream_lists_sent = k + 1;
    end
  endtask

  // CONTROL.ENABLE at 0 holds the discard as well
  task automatic hold_discard();
    int count_then;
    wait (discarding);
    ring_write(REG_CONTROL, 8'h00);
    wait_command_idle("CONTROL 00 while discarding");
    if (!discarding) fail("the discard ended before CONTROL 00 took effect");
    expect_disabled = 1'b1;
    count_then = samples_accepted;
    wait_clk(300);
    if (samples_accepted != count_then) fail("samples discarded with ENABLE = 0");
    expect_disabled = 1'b0;
    ring_write(REG_CONTROL, 8'h01);
    wait_command_idle("CONTROL 01 while discarding");
  endtask

  task automatic run_stream(string name);
    load_stream(name);
    stream_offers = 0;
    stream_lists_sent = 0;
    fork
      stream_sample_driver();
      stream_list_driver();
      if (name == "framing") hold_discard();
    join
    wait_drain(4);
    check_counters({"after the ", name, " stream"});
  endtask

  // main

  int watchdog_us = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_on();
    // the ring run reads the reset values first and opens the ports itself
    if (test_name != "ring") enable_ports("after power-on");
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "lists": run_lists();
      "channels": run_channels();
      "resets": run_resets();
      "headroom": run_headroom();
      "ring": run_ring();
      "tap": run_tap();
      "random": run_random();
      "framing": run_stream("framing");
      "realign": run_stream("realign");
      "ring_reset": run_ring_reset();
      "list_tlast_lost": run_list_tlast_lost();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(100);
    if (expected_frames.size() != 0) fail("frames outstanding at the end");
    $display("test %s ended at %0.1f us", test_name, $realtime / 1000.0);
    finish_run();
  end

  initial begin
    #1ms;
    fail("watchdog: the run did not finish within 1 ms");
    finish_run();
  end

endmodule
