`timescale 1ns/1ps

module mbist_tb;

  localparam int          MEMORIES = 20;
  localparam int          STATUS_LENGTH = 182;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  MBIST_CONTROL = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam int          POLLS = 100;
  localparam logic [7:0]  REG_CONTROL = 8'h01;

  // clk cycles from the write of CONTROL to an open sample port: two transfers of 8 ring_clk and
  // 8 clk cycles, since the write can be held behind the resend that follows the ring reset
  localparam int          OPEN_CYCLES = 2 * (64 + 8);

  // clk cycles from the update of START to DONE: two synchronizer stages, the start edge,
  // March C- on 256 words with both backgrounds, and 8 cycles for the last reads to return
  localparam int          OPERATIONS = 2 * (256 + 4 * 2 * 256 + 256);
  localparam int          RUN_CYCLES = 2 + 1 + OPERATIONS + 8;

  // idle tck cycles after loading MBIST_STATUS, for a tester without a polling loop
  localparam int          FIXED_WAIT = 160;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       jtag_trst_n = 1'b1;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_in_valid = 1'b0;
  logic       s_axis_smp_tvalid = 1'b0;
  logic       s_axis_path_tvalid = 1'b0;
  wire        jtag_tdo;
  wire        jtag_tdo_en;
  wire        s_axis_smp_tready;
  wire        s_axis_path_tready;
  wire [31:0] m_axis_sym_tdata;
  wire        m_axis_sym_tvalid;
  wire [7:0]  ring_out_data;
  wire [19:0] scan_out;

  logic [STATUS_LENGTH-1:0] status;
  logic [STATUS_LENGTH-1:0] want_status;
  int                       fault_memory;
  int                       fault_address;
  int                       errors = 0;
  int                       polls;
  int                       clk_count = 0;
  int                       tck_count = 0;
  int                       edge_clock [$];

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  eq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_smp_tdata   (32'd0),
    .s_axis_smp_tvalid  (s_axis_smp_tvalid),
    .s_axis_smp_tready  (s_axis_smp_tready),
    .s_axis_smp_tlast   (1'b0),
    .s_axis_path_tdata  (64'd0),
    .s_axis_path_tvalid (s_axis_path_tvalid),
    .s_axis_path_tready (s_axis_path_tready),
    .s_axis_path_tlast  (1'b1),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (m_axis_sym_tvalid),
    .m_axis_sym_tready  (1'b1),
    .m_axis_sym_tlast   (),
    .ring_clk           (ring_clk),
    .ring_rst_n         (rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_tdo_en        (jtag_tdo_en),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

  always @(posedge clk) clk_count++;

  // clk edges with a port open while both are offered under MBIST
  bit offered = 1'b0;
  int open_edges = 0;

  always @(posedge clk) begin
    if (offered && (s_axis_smp_tready !== 1'b0 || s_axis_path_tready !== 1'b0)) open_edges++;
  end

  // clk count at every rising edge of tck
  task automatic tck_cycle(logic tms, logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #10 jtag_tck = 1'b1;
    edge_clock.push_back(clk_count);
    tck_count++;
    #20 jtag_tck = 1'b0;
    #10;
  endtask

  // header with WRITE set and HOPS 0, address and data in consecutive cycles, then an idle cycle
  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] packet [3];
    packet = '{8'h80, address, data};
    foreach (packet[i]) begin
      @(negedge ring_clk);
      ring_in_data = packet[i];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  function automatic bit ready(bit path);
    return (path ? s_axis_path_tready : s_axis_smp_tready) === 1'b1;
  endfunction

  task automatic wait_ready(bit path, int limit, output int cycles);
    cycles = 0;
    while (!ready(path) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%s", message);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, checking the captured 0001
  task automatic load_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      captured[i] = jtag_tdo;
      tck_cycle(i == 3, instruction[i]);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    check(captured === IR_CAPTURE, $sformatf("loading %b: IR captured %b, expected %b", instruction, captured,
                                              IR_CAPTURE));
  endtask

  // tdo shows bit i before the edge that shifts in bit i
  task automatic shift_data(int length, logic [STATUS_LENGTH-1:0] data_in,
                            output logic [STATUS_LENGTH-1:0] data_out);
    data_out = '0;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      data_out[i] = jtag_tdo;
      tck_cycle(i == length - 1, data_in[i]);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // DONE alone, read in Shift-DR after the capture edge
  task automatic poll_done(output logic done, output int capture_edge);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    capture_edge = tck_count;
    done = jtag_tdo;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  initial begin
    logic [STATUS_LENGTH-1:0] control;
    logic                     done;
    logic                     faulty;
    bit                       fixed_wait;
    int                       first_tck;
    int                       first_clk;
    int                       start_edge;
    int                       status_edge;
    int                       capture_edge;
    int                       last_low_edge;
    int                       first_high_edge;
    int                       earliest;
    int                       latest;
    int                       sample_wait;
    int                       path_wait;
    bit                       sample_open;
    bit                       path_open;

    faulty = $value$plusargs("fault_memory=%d", fault_memory);
    fixed_wait = $test$plusargs("fixed_wait");
    if (faulty && !$value$plusargs("fault_address=%d", fault_address)) begin
      $fatal(1, "+fault_memory needs +fault_address");
    end
    if (faulty && (fault_memory < 0 || fault_memory >= MEMORIES)) begin
      $fatal(1, "+fault_memory=%0d is not a memory", fault_memory);
    end
    want_status = 182'd1;
    if (faulty) begin
      want_status[1] = 1'b1;
      want_status[2 + fault_memory] = 1'b1;
      want_status[22 + 8*fault_memory +: 8] = 8'(fault_address);
    end

    // step 1: jtag_trst_n with tck stopped
    #20 jtag_trst_n = 1'b0;
    #40 jtag_trst_n = 1'b1;

    // step 2: rst_n with clk running
    repeat (32) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (64) @(posedge clk);

    // both ports opened before MBIST
    // CONTROL resets to 0x00, so ENABLE is written to 1 to leave only the MBIST gating to close the
    // ports. With nothing offered the sample port holds the slot of sample 0 and the path port stays
    // closed, so the path port is shown open by taking an empty one-beat list.
    ring_write(REG_CONTROL, 8'h01);
    wait_ready(1'b0, OPEN_CYCLES, sample_wait);
    sample_open = ready(1'b0);
    @(negedge clk);
    s_axis_path_tvalid = 1'b1;
    @(posedge clk);
    wait_ready(1'b1, 16, path_wait);
    path_open = ready(1'b1);
    @(negedge clk);
    s_axis_path_tvalid = 1'b0;
    check(sample_open, $sformatf("sample tready low %0d clk cycles after ENABLE = 1 was written", sample_wait));
    check(path_open, $sformatf("path tready low %0d clk cycles after a list was offered", path_wait));
    if (sample_open && path_open)
      $display("mbist: sample port open %0d clk cycles after ENABLE = 1 was written, path port %0d after a list was offered",
               sample_wait, path_wait);
    first_tck = tck_count;
    first_clk = clk_count;

    // step 3: Run-Test/Idle
    tck_cycle(1'b0, 1'b0);

    // step 4: MBIST_CONTROL
    load_instruction(MBIST_CONTROL);
    check(s_axis_smp_tready === 1'b1, "sample tready low before MBIST is selected");

    // step 5: SELECT
    shift_data(2, 182'b01, control);
    check(control[1:0] === 2'b00, $sformatf("control read %b before SELECT, expected 00", control[1:0]));

    // a sample and a list offered while MBIST is selected, which only the gating refuses
    @(negedge clk);
    s_axis_smp_tvalid = 1'b1;
    s_axis_path_tvalid = 1'b1;
    offered = 1'b1;

    // step 6: START, in a later update than SELECT
    shift_data(2, 182'b11, control);
    start_edge = tck_count;
    check(control[1:0] === 2'b01, $sformatf("control read %b before START, expected 01", control[1:0]));
    check(s_axis_smp_tready === 1'b0 && s_axis_path_tready === 1'b0,
          $sformatf("ready high while MBIST is selected: %b %b", s_axis_smp_tready, s_axis_path_tready));

    // step 7: MBIST_STATUS
    load_instruction(MBIST_STATUS);
    status_edge = tck_count;

    // step 8: poll DONE, or wait as a tester without a polling loop does
    polls = 0;
    if (fixed_wait) begin
      repeat (FIXED_WAIT) tck_cycle(1'b0, 1'b0);
    end else begin
      last_low_edge = 0;
      first_high_edge = 0;
      for (polls = 1; polls <= POLLS; polls++) begin
        poll_done(done, capture_edge);
        if (done === 1'b1) begin
          first_high_edge = capture_edge;
          break;
        end
        check(done === 1'b0, $sformatf("DONE read %b in poll %0d", done, polls));
        last_low_edge = capture_edge;
      end
      check(first_high_edge != 0, $sformatf("DONE not set after %0d polls", POLLS));
      check(last_low_edge != 0, "DONE already set at the first poll");

      // the capture takes done as it stood two tck edges earlier
      if (first_high_edge != 0 && last_low_edge != 0) begin
        earliest = edge_clock[last_low_edge - 3] - edge_clock[start_edge - 1];
        latest = edge_clock[first_high_edge - 3] - edge_clock[start_edge - 1];
        check(RUN_CYCLES > earliest && RUN_CYCLES <= latest,
              $sformatf("DONE rose between clk cycles %0d and %0d after START, expected at %0d",
                        earliest, latest, RUN_CYCLES));
        check(first_high_edge - status_edge <= FIXED_WAIT + 3,
              $sformatf("DONE first read %0d tck cycles after the status load, later than a read after %0d idle",
                        first_high_edge - status_edge, FIXED_WAIT));
        $display("mbist: START updated at tck %0d, DONE rose between clk cycles %0d and %0d after it (%0d computed), first read at tck %0d",
                 start_edge - first_tck, earliest, latest, RUN_CYCLES, first_high_edge - first_tck);
      end
    end

    // step 9: status
    shift_data(STATUS_LENGTH, '0, status);
    check(status === want_status, $sformatf("status read %h, expected %h", status, want_status));
    check(status[0] === 1'b1, "DONE is 0 in the status read");
    check(status[1] === faulty, $sformatf("FAIL is %b, expected %b", status[1], faulty));
    check(s_axis_smp_tready === 1'b0 && s_axis_path_tready === 1'b0,
          $sformatf("ready high while MBIST is selected: %b %b", s_axis_smp_tready, s_axis_path_tready));
    for (int m = 0; m < MEMORIES; m++) begin
      check(status[2 + m] === want_status[2 + m] && status[22 + 8*m +: 8] === want_status[22 + 8*m +: 8],
            $sformatf("memory %0d: fail flag %b at address %0d, expected %b at %0d", m, status[2 + m],
                      status[22 + 8*m +: 8], want_status[2 + m], want_status[22 + 8*m +: 8]));
    end

    // step 10: release the memories
    load_instruction(MBIST_CONTROL);
    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    s_axis_path_tvalid = 1'b0;
    offered = 1'b0;
    check(open_edges == 0, $sformatf("ready high at %0d clk edges while MBIST was selected with both ports offered",
                                     open_edges));
    shift_data(2, 182'b00, control);
    check(control[1:0] === 2'b11, $sformatf("control read %b before release, expected 11", control[1:0]));
    $display("mbist: sequence of %0d tck cycles and %0d clk cycles, status %h",
             tck_count - first_tck, clk_count - first_clk, status);

    // step 11: rst_n before functional use
    #0.1 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (16) @(posedge clk);

    if (errors != 0) begin
      $error("mbist: %0d checks failed", errors);
    end else if (faulty) begin
      $display("mbist: done %s, memory %0d alone failed, first at address %0d",
               fixed_wait ? $sformatf("after a wait of %0d tck cycles", FIXED_WAIT) : $sformatf("after %0d polls", polls),
               fault_memory, fault_address);
    end else begin
      $display("mbist: done %s, all %0d memories passed",
               fixed_wait ? $sformatf("after a wait of %0d tck cycles", FIXED_WAIT) : $sformatf("after %0d polls", polls),
               MEMORIES);
    end
    $finish;
  end

endmodule
