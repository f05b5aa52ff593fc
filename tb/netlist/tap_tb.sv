`timescale 1ns/1ps

module tap_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h2EA07001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam int          IR_LENGTH = 4;
  localparam int          SHIFT_BITS = 256;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       jtag_trst_n = 1'b1;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  wire        jtag_tdo;
  wire        jtag_tdo_en;
  wire [31:0] m_axis_sym_tdata;
  wire [7:0]  ring_out_data;
  wire [19:0] scan_out;
  int         errors = 0;
  int         checks = 0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  eq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_smp_tdata   (32'd0),
    .s_axis_smp_tvalid  (1'b0),
    .s_axis_smp_tready  (),
    .s_axis_smp_tlast   (1'b0),
    .s_axis_path_tdata  (64'd0),
    .s_axis_path_tvalid (1'b0),
    .s_axis_path_tready (),
    .s_axis_path_tlast  (1'b0),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (),
    .m_axis_sym_tready  (1'b1),
    .m_axis_sym_tlast   (),
    .ring_clk           (ring_clk),
    .ring_rst_n         (rst_n),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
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

  function automatic void expect_equal(logic [63:0] seen, logic [63:0] want, string what);
    checks++;
    if (seen !== want) begin
      errors++;
      $display("%s: read %h, expected %h", what, seen, want);
    end
  endfunction

  // tdo leaves a rising-edge register, so it is read before the next rising edge
  task automatic tck_cycle(logic tms, logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #10 jtag_tck = 1'b1;
    #20 jtag_tck = 1'b0;
    #9 tdo = jtag_tdo;
    #1;
  endtask

  task automatic tck_move(logic tms);
    logic tdo;
    tck_cycle(tms, 1'b0, tdo);
  endtask

  // from Run-Test/Idle through Shift, shift, and on to Run-Test/Idle
  task automatic shift(bit instruction, int length, logic [SHIFT_BITS-1:0] data_in,
                       output logic [SHIFT_BITS-1:0] data_out,
                       input bit check_enable = 1'b0);
    logic tdo;
    data_out = '0;
    tck_move(1'b1);
    if (instruction) begin
      tck_move(1'b1);
    end
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < length; i++) begin
      if (check_enable) begin
        checks++;
        if (jtag_tdo_en !== 1'b1) begin
          errors++;
          $display("tdo_en %b in shift, bit %0d", jtag_tdo_en, i);
        end
      end
      data_out[i] = jtag_tdo;
      tck_cycle(i == length - 1, data_in[i], tdo);
    end
    tck_move(1'b1);
    tck_move(1'b0);
    if (check_enable) begin
      checks++;
      if (jtag_tdo_en !== 1'b0) begin
        errors++;
        $display("tdo_en %b after shift", jtag_tdo_en);
      end
    end
  endtask

  // the number of stages between tdi and tdo, from a pattern shifted through
  function automatic int delay_of(logic [SHIFT_BITS-1:0] data_in, logic [SHIFT_BITS-1:0] data_out, int length);
    for (int d = 1; d + 8 <= length; d++) begin
      bit matched;
      matched = 1'b1;
      for (int i = 0; i + d < length; i++) begin
        if (data_out[i + d] !== data_in[i]) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return d;
      end
    end
    return -1;
  endfunction

  // register length of an instruction code, as documented
  function automatic int register_length(logic [3:0] code);
    case (code)
      4'b0001: return 32;
      4'b1000: return 2;
      4'b1001: return 182;
      default: return 1;
    endcase
  endfunction

  initial begin
    logic [SHIFT_BITS-1:0] seen;
    logic [SHIFT_BITS-1:0] pattern;
    logic [15:0]           lfsr;
    logic        tdo;
    int          delay;
    bit          matched;

    // reset with tck stopped
    #50 jtag_trst_n = 1'b0;
    #40 jtag_trst_n = 1'b1;
    #100 rst_n = 1'b1;
    tck_move(1'b0);

    // idcode selected by reset alone
    shift(1'b0, 32, 64'd0, seen, 1'b1);
    expect_equal(seen[31:0], IDCODE_VALUE, "IDCODE after TRST");

    // instruction register captures 0001
    shift(1'b1, 4, 64'hF, seen, 1'b1);
    expect_equal(seen[3:0], IR_CAPTURE, "IR capture");

    // instruction register length, ending on 1111
    shift(1'b1, 16, 16'hF0A5, seen);
    expect_equal(seen[3:0], IR_CAPTURE, "IR capture in a long shift");
    expect_equal(delay_of(16'hF0A5, seen, 16), IR_LENGTH, "IR length");

    // bypass: capture 0, then one stage between tdi and tdo
    shift(1'b1, 4, 64'hF, seen);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    seen = '0;
    for (int i = 0; i < 40; i++) begin
      seen[i] = jtag_tdo;
      tck_cycle(1'b0, i[0] ^ i[2] ^ (i > 20), tdo);
    end
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    checks++;
    if (seen[0] !== 1'b0) begin
      errors++;
      $display("BYPASS capture: read %b, expected 0", seen[0]);
    end
    delay = -1;
    for (int d = 0; d < 4 && delay < 0; d++) begin
      matched = 1'b1;
      for (int i = 0; i + d < 40; i++) begin
        if (seen[i + d] !== (i[0] ^ i[2] ^ (i > 20))) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        delay = d;
      end
    end
    checks++;
    if (delay != 1) begin
      errors++;
      $display("BYPASS: delay of %0d stages, expected 1 (tdo %h)", delay, seen[39:0]);
    end

    // data register length and capture under every code
    // the pattern ends on 00 to leave MBIST_CONTROL cleared
    lfsr = 16'hACE1;
    for (int i = 0; i < SHIFT_BITS; i++) begin
      pattern[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    pattern[SHIFT_BITS-1 -: 2] = 2'b00;
    for (int code = 0; code < 16; code++) begin
      int length;
      shift(1'b1, 4, 64'(code), seen);
      shift(1'b0, SHIFT_BITS, pattern, seen, 1'b1);
      length = register_length(4'(code));
      expect_equal(delay_of(pattern, seen, SHIFT_BITS), length, $sformatf("register length under %b", 4'(code)));
      if (code == 1) begin
        expect_equal(seen[31:0], IDCODE_VALUE, "IDCODE capture");
      end else if (code == 8) begin
        expect_equal(seen[1:0], 2'b00, "MBIST_CONTROL capture after reset");
      end else if (code == 9) begin
        checks++;
        if (seen[181:0] !== '0) begin
          errors++;
          $display("MBIST_STATUS capture before any run: read %h, expected 0", seen[181:0]);
        end
      end else begin
        expect_equal(seen[0], 1'b0, $sformatf("bypass capture under %b", 4'(code)));
      end
    end

    // idcode again by instruction
    shift(1'b1, 4, 64'h1, seen);
    shift(1'b0, 32, 64'd0, seen);
    expect_equal(seen[31:0], IDCODE_VALUE, "IDCODE by instruction");

    // test-logic-reset through tms returns to idcode
    shift(1'b1, 4, 64'hF, seen);
    repeat (5) tck_move(1'b1);
    tck_move(1'b0);
    shift(1'b0, 32, 64'd0, seen);
    expect_equal(seen[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset");

    if (checks == 0) begin
      $error("no check ran");
    end else if (errors != 0) begin
      $error("tap: %0d of %0d checks failed", errors, checks);
    end else begin
      $display("tap: IDCODE %h, IR of %0d bits capturing %b, registers of 32, 2, 182 and 1 bits under 0001, 1000, 1001 and the other codes, BYPASS one stage, %0d checks",
               IDCODE_VALUE, IR_LENGTH, IR_CAPTURE, checks);
    end
    $finish;
  end

endmodule
