`timescale 1ns/1ps

module mbist_tb;

  localparam int          MEMORIES = 20;
  localparam int          STATUS_LENGTH = 182;
  localparam logic [3:0]  MBIST_CONTROL = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam int          POLLS = 40;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       jtag_trst_n = 1'b1;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  wire        jtag_tdo;
  wire        jtag_tdo_en;
  wire        s_axis_smp_tready;
  wire        s_axis_path_tready;
  wire [31:0] m_axis_sym_tdata;
  wire        m_axis_sym_tvalid;
  wire [7:0]  ring_out_data;
  wire [19:0] scan_out;

  logic [STATUS_LENGTH-1:0] status;
  int                       fault_memory;
  int                       fault_address;
  int                       errors = 0;
  int                       polls;

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  eq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_smp_tdata   (32'd0),
    .s_axis_smp_tvalid  (1'b0),
    .s_axis_smp_tready  (s_axis_smp_tready),
    .s_axis_smp_tlast   (1'b0),
    .s_axis_path_tdata  (64'd0),
    .s_axis_path_tvalid (1'b0),
    .s_axis_path_tready (s_axis_path_tready),
    .s_axis_path_tlast  (1'b0),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (m_axis_sym_tvalid),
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

  task automatic tck_cycle(logic tms, logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #10 jtag_tck = 1'b1;
    #20 jtag_tck = 1'b0;
    #10;
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, instruction[i]);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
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

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%s", message);
    end
  endtask

  initial begin
    logic [STATUS_LENGTH-1:0] ignored;
    logic [19:0]              fail_flags;
    logic [19:0]              want_flags;
    bit                       faulty;

    faulty = $value$plusargs("fault_memory=%d", fault_memory);
    if (faulty && !$value$plusargs("fault_address=%d", fault_address)) begin
      $fatal(1, "+fault_memory needs +fault_address");
    end
    if (faulty && (fault_memory < 0 || fault_memory >= MEMORIES)) begin
      $fatal(1, "+fault_memory=%0d is not a memory", fault_memory);
    end

    // resets
    #20 jtag_trst_n = 1'b0;
    #40 jtag_trst_n = 1'b1;
    repeat (32) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (64) @(posedge clk);
    tck_cycle(1'b0, 1'b0);

    // select, then start in a later update
    load_instruction(MBIST_CONTROL);
    shift_data(2, 182'b01, ignored);
    repeat (40) @(posedge clk);
    check(s_axis_smp_tready === 1'b0 && s_axis_path_tready === 1'b0,
          $sformatf("ready high while MBIST is selected: %b %b", s_axis_smp_tready, s_axis_path_tready));
    shift_data(2, 182'b11, ignored);
    check(ignored[1:0] === 2'b01, $sformatf("control register read %b, expected 01", ignored[1:0]));

    // poll status until done
    load_instruction(MBIST_STATUS);
    status = '0;
    for (polls = 1; polls <= POLLS; polls++) begin
      shift_data(STATUS_LENGTH, '0, status);
      if (status[0] === 1'b1) begin
        break;
      end
    end

    check(status[0] === 1'b1, $sformatf("DONE not set after %0d polls", POLLS));
    check(!$isunknown(status), $sformatf("status has unknown bits: %h", status));
    fail_flags = status[21:2];
    want_flags = faulty ? 20'd1 << fault_memory : 20'd0;
    check(status[1] === faulty, $sformatf("FAIL is %b, expected %b", status[1], faulty));
    check(fail_flags === want_flags, $sformatf("fail flags %b, expected %b", fail_flags, want_flags));
    for (int m = 0; m < MEMORIES; m++) begin
      logic [7:0] address;
      logic [7:0] want;
      address = status[22 + 8*m +: 8];
      want = (faulty && m == fault_memory) ? 8'(fault_address) : 8'd0;
      check(address === want, $sformatf("memory %0d: first failing address %0d, expected %0d", m, address, want));
    end

    if (errors != 0) begin
      $error("mbist: %0d checks failed", errors);
    end else if (faulty) begin
      $display("mbist: done after %0d polls, memory %0d alone failed, first at address %0d",
               polls, fault_memory, fault_address);
    end else begin
      $display("mbist: done after %0d polls, all %0d memories passed", polls, MEMORIES);
    end
    $finish;
  end

endmodule
